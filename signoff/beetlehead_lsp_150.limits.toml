# Beetlehead-LSP 150 MHz speed grade limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.22]

# Functional port budgets
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput at the shortest window
[[goal]]
figure = "bench_cycles_per_16_results"
max = 128

# Release 1.3's outline, so that the speed grade takes its place on the chip
[[goal]]
figure = "die_area_um2"
max = 2088000
