# Functional mode with a clock-path transition limit that no tree meets

source constraints/func.sdc

# Limit the clock paths
# Ask for 20 ps, well below what any clock buffer of the kit drives, so that the slew check must fail.
set_max_transition 0.02 -clock_path [get_clocks clk_core]
