# Beetlehead-LSP speed grade: the setup endpoints of a stage's database, for speed150/failing_groups.py
# Reads STAGE_DB with both repair corners, estimates parasitics from placement (STAGE_RC=placement) or from a new
# global route (STAGE_RC=global_route, for a database routed globally), and writes each endpoint's worst setup slack
# at slow to STAGE_OUT in the format of flow/report_endpoints.tcl. A judgment aid between stages: the final figures
# come from flow/report_endpoints.tcl on extracted parasitics.

source flow/backend.tcl

foreach name {STAGE_DB STAGE_RC STAGE_OUT} {
    if {![info exists ::env($name)]} {
        fail "stage_endpoints: $name is not set"
    }
}
if {$::env(STAGE_RC) ni {placement global_route}} {
    fail "stage_endpoints: STAGE_RC is '$::env(STAGE_RC)', not placement or global_route"
}
read_corner_libraries
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_functional_constraints
set_estimated_rc
if {$::env(STAGE_RC) eq "global_route"} {
    set_routed_rc
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set out [open $::env(STAGE_OUT).part w]
set count 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    puts $out [join [list max [string map {{ } _} [$path_end check_role]] [format %.6f [expr {1e9 * [$path_end slack]}]] \
        [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]] \t]
    incr count
}
close $out
if {$count == 0} {
    fail "stage_endpoints: no setup endpoint"
}
file rename -force $::env(STAGE_OUT).part $::env(STAGE_OUT)
puts "stage_endpoints: $count endpoints to $::env(STAGE_OUT)"
