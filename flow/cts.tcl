# Beetlehead-LSP clock tree

source flow/backend.tcl

read_corner_libraries
read_db $build_dir/stitched.odb
read_functional_constraints
set_estimated_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
file mkdir $build_dir/reports

# Clone the clock inverters beside their flops
# Each wrapper's inverter drives up to 75 falling-edge flops. The tree builder neither buffers nor balances a net
# behind an inverter, so every flop gets its own copy of the inverter and the copies become leaves of the tree.
repair_clock_inverters

# Build the trees of clk_core and pclk
# Approved clock cells only, at most 8 sinks a driver, with buf_16 on the trunk from the south-west corner.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 300 -dont_use_dummy_load -apply_ndr none

# Time the propagated clocks
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement

# Delay pclk to the mean insertion of clk_core
set core_mean [mean [dict get [clock_arrivals] clk_core]]
while {[mean [dict get [clock_arrivals] pclk]] < $core_mean} {
    if {[pclk_delay_stages] == 40} {
        fail "pclk is still early after 40 delay stages"
    }
    add_pclk_delay
    estimate_parasitics -placement
}
puts [format "metrics: pclk delayed by %d buffers to a mean of %.3f ns, clk_core mean %.3f ns" \
    [pclk_delay_stages] [mean [dict get [clock_arrivals] pclk]] $core_mean]
report_clock_insertion $build_dir/reports/cts_clock_sinks.txt
report_corner_timing cts_built

# Repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_buffer_percent 10
repair_hold 0.08 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_connections

# Report the repaired design
estimate_parasitics -placement
report_clock_insertion $build_dir/reports/cts_clock_sinks.txt
report_corner_timing cts
report_paths cts
report_clock_skew -setup > $build_dir/reports/cts_skew.txt

write_db $build_dir/cts.odb
