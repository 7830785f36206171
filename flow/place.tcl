# Beetlehead-LSP global placement

source flow/common.tcl

read_db $build_dir/pdn.odb
read_timing_libraries $timing_corner
read_constraints $func_sdc
set_estimated_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Check the constraints and the floorplan
check_constraints
if {[check_macros]} {
    fail "illegal macro placement"
}
check_supply_connections

# Place without the pins
global_placement -skip_io -density $place_density

# Give every tied pin its own tie cell beside it
# Synthesis leaves one tie cell per constant, and nothing repairs the slew of a tie net with thousands of loads.
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]

# Place the pins against the cells
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Place with the pins
set mode {}
if {$place_timing_driven} {
    lappend mode -timing_driven
}
if {$place_routability_driven} {
    lappend mode -routability_driven
}
global_placement -density $place_density {*}$mode

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
global_connect
check_supply_connections

report_worst_slack -max
report_tns
write_db $build_dir/place.odb
