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

if {![info exists pin_source_db]} {
    set pin_source_db ""
}

# Give every tied pin its own tie cell beside it
# Synthesis leaves one tie cell per constant, and nothing repairs the slew of a tie net with thousands of loads.
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]

# Take every signal pin's layer, place and size from another layout (setting pin_source_db)
# The source is a final database, or a pin file that flow/write_pins.tcl wrote from one. A pin file must give a pin
# to every signal port of the design.
proc copy_pins {path} {
    if {![file readable $path]} {
        fail "copy_pins: $path is missing"
    }
    set block [ord::get_db_block]
    set boxes {}
    if {[file extension $path] eq ".tsv"} {
        set file [open $path]
        set lines [split [read $file] "\n"]
        close $file
        foreach line $lines {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set fields [split $line "\t"]
            if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 2]]} {
                fail "copy_pins: $path has a line that is not a pin box: $line"
            }
            lappend boxes $fields
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}
                && [lsearch -exact -index 0 $boxes [$bterm getName]] < 0} {
                fail "copy_pins: $path has no pin for the port [$bterm getName]"
            }
        }
    } else {
        set source [odb::dbDatabase_create]
        odb::read_db $source $path
        foreach bterm [[[$source getChip] getBlock] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        odb::dbDatabase_destroy $source
    }
    set names {}
    foreach entry $boxes {
        lassign $entry name layer x_min y_min x_max y_max
        if {[$block findBTerm $name] eq "NULL"} {
            fail "copy_pins: $path has a port $name that the design lacks"
        }
        set width [microns [expr {$x_max - $x_min}]]
        set height [microns [expr {$y_max - $y_min}]]
        set x [expr {([microns $x_min] + [microns $x_max]) / 2.0}]
        set y [expr {([microns $y_min] + [microns $y_max]) / 2.0}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set names $name 1
    }
    puts "metrics: [dict size $names] pins copied from $path"
}

# Place the pins against the cells
constrain_pins
if {$pin_source_db eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
} else {
    copy_pins $pin_source_db
}

# Place with the pins
set mode {}
if {$place_timing_driven} {
    lappend mode -timing_driven
}
if {$place_routability_driven} {
    lappend mode -routability_driven
}
global_placement -density $place_density {*}$mode

# Put the output register at the east end of the result channel
# The plan puts the result output register at the channel's east end, level with its pins (review finding R6).
# Global placement pulls it west toward the result buffer's read data, up to 450 um from its pins, so each register
# moves beside its pin: in pin order, output_columns to a row, from output_offset_um west of the core's edge, inside
# the channel's halos, with each row's pins moved level with it. The registers are FIRM, because legalization
# otherwise spreads them up to 150 um west when it makes room for the port buffers.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc place_output_registers {} {
    global output_columns output_offset_um halo_result_pin_face track_pitch_y pin_layer_horizontal
    set block [ord::get_db_block]
    set core [ord::get_db_core]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    foreach row [$block getRows] {
        set row_orient([[$row getBBox] yMin]) [$row getOrient]
    }
    set upper [find_macro u_result0]
    set lower [find_macro u_result1]
    set bottom [expr {[[$lower getBBox] yMax] + [ord::microns_to_dbu $halo_result_pin_face]}]
    set top [expr {[[$upper getBBox] yMin] - [ord::microns_to_dbu $halo_result_pin_face]}]

    # Find each result port's register
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![string match {res_data*} [$bterm getName]] && [$bterm getName] ne "res_valid"} {
            continue
        }
        set inst [output_driver [$bterm getNet]]
        while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set inst [output_driver [[$inst findITerm A] getNet]]
        }
        if {[$inst findITerm CLK] eq "NULL"} {
            fail "result port [$bterm getName] is driven by [$inst getName], not a register"
        }
        lassign [$bterm getFirstPinLocation] ok px py
        lappend registers [list $py $inst [$bterm getName]]
    }
    set registers [lsort -integer -index 0 $registers]

    # Centre the block of rows on the pins, inside the halos
    set rows [expr {int(ceil([llength $registers] / double($output_columns)))}]
    set first_row [expr {($bottom - [$core yMin] + $row_height - 1) / $row_height}]
    set last_row [expr {($top - [$core yMin]) / $row_height - $rows}]
    if {$last_row < $first_row} {
        fail "the output register needs $rows rows and the result channel has [expr {($top - $bottom) / $row_height}]"
    }
    set centre [expr {([lindex $registers 0 0] + [lindex $registers end 0]) / 2}]
    set start_row [expr {round(($centre - [$core yMin] - $rows * $row_height / 2.0) / $row_height)}]
    set start_row [expr {max($first_row, min($last_row, $start_row))}]

    # Fill each row from the core's edge, and move its three pins onto tracks inside it
    # place_pins packs the result pins into 90 um against the read data, while the registers take 33 rows of 125 um.
    set east [expr {[$core xMax] - [ord::microns_to_dbu $output_offset_um]}]
    set die_east [microns [[$block getDieArea] xMax]]
    set track_pitch [ord::microns_to_dbu $track_pitch_y]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {[$core yMin] + ($start_row + $row) * $row_height}]
        if {![info exists row_orient($y)]} {
            fail "no row at [microns $y] um for the output register"
        }
        set x $east
        set track 2
        foreach entry [lrange $registers [expr {$row * $output_columns}] [expr {($row + 1) * $output_columns - 1}]] {
            lassign $entry pin_y inst port
            set x [expr {$x - [[$inst getMaster] getWidth] - [ord::microns_to_dbu 2]}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            $inst setOrient $row_orient($y)
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $die_east [microns [expr {$y + $track * $track_pitch}]]] \
                -pin_size {0.72 0.2} -force_to_die_boundary
            incr track 3
        }
    }
    puts "metrics: [llength $registers] output registers placed in $rows rows of $output_columns at the result pins"

    # Move any other east pin that the result pins now crowd
    # place_pins spread the other east pins before the result pins moved, so one of them can sit on a result pin's
    # track or within two tracks of it. Such a pin moves to the first free track above the result rows.
    set result_ports [lmap entry $registers { lindex $entry 2 }]
    set taken {}
    foreach bterm [$block getBTerms] {
        lassign [$bterm getFirstPinLocation] ok px py
        if {$ok && $px >= [[$block getDieArea] xMax] - 1000} {
            lappend taken [list $py [$bterm getName]]
        }
    }
    set spacing [expr {3 * $track_pitch}]
    set next_y [expr {[$core yMin] + ($start_row + $rows) * $row_height + 2 * $track_pitch}]
    set moved 0
    foreach entry $taken {
        lassign $entry py name
        if {$name in $result_ports} {
            continue
        }
        set crowded 0
        foreach other $taken {
            if {[lindex $other 1] in $result_ports && abs([lindex $other 0] - $py) < $spacing} {
                set crowded 1
            }
        }
        if {!$crowded} {
            continue
        }
        while {[llength [lmap other $taken { expr {abs([lindex $other 0] - $next_y) < $spacing ? 1 : [continue]} }]]} {
            incr next_y $track_pitch
        }
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_east [microns $next_y]] \
            -pin_size {0.72 0.2} -force_to_die_boundary
        puts [format "metrics: east pin %s moved from %.2f to %.2f um, clear of the result pins" $name [microns $py] [microns $next_y]]
        lappend taken [list $next_y $name]
        incr moved
    }
}
place_output_registers
if {$pin_source_db ne ""} {
    copy_pins $pin_source_db
}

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
# The resizer leaves a net under case analysis unbuffered, and scan_en has 5,600 loads, so the scan ports are freed
# for this step and held again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup at the slow corner
# Repair past zero by setup_margin, because legalization takes some slack back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering
global_connect
check_supply_connections

report_worst_slack -max
report_tns
write_db $build_dir/place.odb
