# Beetlehead-LSP detailed routing

source flow/backend.tcl
set_thread_count 8

read_corner_libraries
read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_functional_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $build_dir/reports
set route_options [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]

# Route
detailed_route {*}$route_options

# Repair antennas and route again, up to three rounds
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/route_antennas.txt]} {incr round} {
    puts "route: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set violations [drt::detailed_route_num_drvs]
puts "metrics: route violations $violations, antenna nets $antennas"
check_placement -verbose
check_supply_connections

# Save before extraction, which drops the router's patches
write_db $build_dir/routed.odb

# Time with extracted parasitics
extract_corners routed
report_clock_insertion $reports/route_clock_sinks.txt
report_corner_timing route
report_paths route
