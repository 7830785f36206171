# Constraints naming a port that does not exist
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name pclk -period 20 [get_ports pclk]
set_input_delay -clock clk_core -max 3.0 [get_ports adc_sample_c*]
