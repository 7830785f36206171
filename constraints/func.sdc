# Beetlehead-LSP functional mode

# Clocks
# clk_core's period is 7.5 ns unless a speed grade's constraints set core_period before they read this file.
if {![info exists core_period]} {
    set core_period 7.5
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 20 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_mode low: in test it hands the raw reset ports to every register and bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low: it only shifts the chains, which the shift mode times.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# ADC samples
set adc_inputs [get_ports adc_*]
set_input_delay {*}$core -max 3.0 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# Encoder samples
set enc_inputs [get_ports enc_*]
set_input_delay {*}$core -max 4.1 $enc_inputs
set_input_delay {*}$core -min 0.0 $enc_inputs

# Results
set_input_delay {*}$core -max 3.75 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$core -max 3.75 $res_outputs
set_output_delay {*}$core -min 0.0 $res_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 3.75 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.75 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Resets
set_input_delay {*}$core -max 3.75 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb -max 3.75 [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]
# Bound the asynchronous reset ports from the pin, whatever the clock latency: each goes only into lsp_reset_sync,
# and the bound of one core period leaves the same inside as the clocked inputs get.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# Skip hold on the reset ports: the synchronizers' first stages take them at any time.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Crossings between clk_core and pclk
# Bound every path between the asynchronous clocks to one core period. Request, acknowledge and the core reset
# state pass two-stage synchronizers, and the held address and data words are only read while the handshake
# holds them stable, so the bound keeps their skew well inside the two synchronizer cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Skip hold between the asynchronous clocks: their edges have no fixed relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
