# Beetlehead-LSP scan shift mode

# Clock
# Put one scan clock on both clock ports: the tester drives them from the same 25 MHz source in shift, so the
# core and APB registers shift as one domain.
create_clock -name scan_clock -period 40 [get_ports {clk_core pclk}]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_mode high: the reset ports then reach every register directly and the synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high: every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clock]

# Scan ports
set_input_delay {*}$scan -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {adc_* enc_* res_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$scan -max 10.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs
set functional_outputs [get_ports {res_valid res_data* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$scan -max 10.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs

# Resets
set_input_delay {*}$scan -max 10.0 [get_ports {rst_core_n presetn}]
set_input_delay {*}$scan -min 0.0 [get_ports {rst_core_n presetn}]
# Bound the reset ports from the pin, whatever the clock latency. With scan_mode high they reach every register's
# asynchronous reset, and the bound of one period leaves the same 30 ns inside as the clocked inputs get.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Skip hold on the reset ports: the tester changes them only while the scan clock is stopped.
set_false_path -hold -from [get_ports {rst_core_n presetn}]
