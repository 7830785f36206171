# Beetlehead-LSP scan flop replacement

source flow/common.tcl

read_db $build_dir/floorplan.odb
read_timing_libraries $timing_corner

# Configure the chains
set_dft_config -max_chains $scan_chain_count -clock_mixing $scan_clock_mixing
report_dft_config

# Replace the flops
# This runs ahead of the power grid because scan_replace crashes on IHP once the grid is built.
scan_replace

# Count the scan flops
set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops left"
if {$plain_flops} {
    fail "$plain_flops flops have no scan twin"
}

# Check the shift constraints on the scan netlist
read_constraints $shift_sdc
check_constraints

write_db $build_dir/scan.odb
