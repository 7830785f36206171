# Beetlehead-LSP 150 MHz speed grade, functional mode
# Release 1.3's functional constraints with clk_core at 6.667 ns (Speed grade section of the specification). Port
# budgets stay in ns, and the bounds of one core period follow the period.
set core_period 6.667
source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]

# Clock-path slew: 150 ps at every pin of both trees, at every corner (Clocking section of the specification)
set_max_transition 0.150 -clock_path [get_clocks {clk_core pclk}]
