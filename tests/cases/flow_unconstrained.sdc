# Constraints without the APB clock or any port delay
create_clock -name clk_core -period 7.5 [get_ports clk_core]
