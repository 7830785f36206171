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

# Share each tie cell among up to 8 loads in a band of rows
# Loads are taken band by band from left to right, and a group ends at the fanout limit or where it would span more
# than tie_group_span_um. The tie beside the group's first load drives the group, and the others are deleted.
proc share_ties {master pin} {
    global tie_group_size tie_group_rows tie_group_span_um
    set block [ord::get_db_block]
    set band_height [expr {$tie_group_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set span [ord::microns_to_dbu $tie_group_span_um]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend ties $inst
        }
    }
    set loads {}
    foreach tie $ties {
        foreach term [[[$tie findITerm $pin] getNet] getITerms] {
            if {[$term getInst] ne $tie} {
                lassign [$term getAvgXY] ok x y
                lappend loads [list [expr {$y / $band_height}] $x $term $tie]
            }
        }
    }

    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
        lassign $load band x
        lassign [lindex $group 0] first_band first_x
        set full [expr {[llength $group] == $tie_group_size}]
        set apart [expr {[llength $group] && ($band != $first_band || $x - $first_x > $span)}]
        if {$full || $apart} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group

    set deleted 0
    foreach group $groups {
        set net [[lindex $group 0 2] getNet]
        foreach load [lrange $group 1 end] {
            lassign $load band x term tie
            set old_net [$term getNet]
            $term disconnect
            $term connect $net
            if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr deleted
            }
        }
    }
    puts "ties: $master, [llength $loads] loads on [expr {[llength $ties] - $deleted}] cells, $deleted deleted"
}
share_ties {*}$tie_high
share_ties {*}$tie_low

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# Repair setup at the slow corner
# Repair past zero by setup_margin, because legalization takes some slack back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect
check_supply_connections

report_worst_slack -max
report_tns
write_db $build_dir/place.odb
