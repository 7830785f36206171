# Beetlehead-LSP detailed placement

source flow/common.tcl

read_db $build_dir/place.odb
read_timing_libraries $timing_corner
read_constraints $func_sdc
set_estimated_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Add the spare cell groups after global placement (setting spare_pitch_um) on legal sites, and fix them, so that the
# logic is legalized round them
if {$spare_pitch_um > 0} {
    source flow/spares.tcl
    add_spare_groups
    fix_spare_groups
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies and macros again
global_connect
check_supply_connections
if {$spare_pitch_um > 0} {
    protect_spare_groups
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {[check_macros]} {
    fail "illegal macro placement"
}

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_worst_slack -max
report_tns
report_design_area

# Write the metrics
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
set ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        incr ties
    }
}
set core [ord::get_db_core]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set metrics [dict create \
    stage place_detail \
    corner $timing_corner \
    setup_wns_ns [format %.3f [sta::worst_slack -max]] \
    setup_tns_ns [format %.3f [sta::total_negative_slack -max]] \
    hold_wns_ns [format %.3f [sta::worst_slack -min]] \
    cells $cells \
    buffers $buffers \
    ties $ties \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_width_um [format %.2f [microns [$core dx]]] \
    core_height_um [format %.2f [microns [$core dy]]] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
set handle [open $build_dir/metrics.json w]
puts $handle "\{"
set entries {}
dict for {key value} $metrics {
    lappend entries [format {  "%s": %s} $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]]
}
puts $handle [join $entries ",\n"]
puts $handle "\}"
close $handle
puts "metrics: [join $entries {, }]"

write_db $build_dir/placed.odb

# Save a small picture without the supply straps
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/placed.png
