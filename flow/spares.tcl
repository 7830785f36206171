# Beetlehead-LSP spare cell groups (setting spare_pitch_um), sourced by flow/place_detail.tcl
# The Spare cells section of the specification gives each group's cells and the reasons. The groups sit on a
# checkerboard of the given pitch over the core: a group at every other crossing of a square grid, so that every
# point is within one pitch (Manhattan) of a group's centre. A crossing that falls on no row (an SRAM, the channels'
# blockages) moves to the nearest point of a row, found by query from the floorplan's rows. Each group is added after
# global placement on legal sites and fixed, the logic is legalized round it, and it is set dont_touch before the clock
# tree.

# The cells of a group: name, master, and the tie (hi or lo) of each input pin
set spare_cells {
    flop  sg13g2_sdfrbp_2 {D lo SCD lo SCE lo CLK lo RESET_B lo}
    mux   sg13g2_mux2_2   {A0 lo A1 lo S lo}
    nand0 sg13g2_nand2_1  {A hi B hi}
    nand1 sg13g2_nand2_1  {A hi B hi}
    nor0  sg13g2_nor2_1   {A lo B lo}
    nor1  sg13g2_nor2_1   {A lo B lo}
    inv0  sg13g2_inv_1    {A hi}
    inv1  sg13g2_inv_1    {A hi}
    xor   sg13g2_xor2_1   {A lo B lo}
    buf   sg13g2_buf_4    {A hi}
}
# Loads on one tie cell at most: Liberty's fanout limit
set spare_tie_loads 8

# The rows' boxes, in DBU, less the placement blockages and the fixed cells over them
# The floorplan cuts the rows at the macros, but the blockages of the macro column's gaps and halos lie over rows
# that go on, and so do the output register's fixed flops at the result pins.
proc spare_rows {} {
    set block [ord::get_db_block]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fixed 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr fixed
        }
    }
    puts "spares: rows less [llength [$block getBlockages]] blockages and $fixed fixed cells"
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set yl [$box yMin]
        set yh [$box yMax]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cut $blocked {
            lassign $cut bxl byl bxh byh
            if {$byh <= $yl || $byl >= $yh} {
                continue
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece xl xh
                if {$bxh <= $xl || $bxl >= $xh} {
                    lappend kept $piece
                    continue
                }
                if {$bxl > $xl} {
                    lappend kept [list $xl $bxl]
                }
                if {$bxh < $xh} {
                    lappend kept [list $bxh $xh]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lappend rows [list [lindex $piece 0] $yl [lindex $piece 1] $yh]
        }
    }
    if {![llength $rows]} {
        fail "spares: the floorplan has no rows"
    }
    return $rows
}

# The point of a row nearest to (x, y), kept margin DBU inside the row's ends
proc spare_row_point {rows x y margin} {
    set best {}
    set best_distance {}
    foreach row $rows {
        lassign $row xl yl xh yh
        if {$xh - $xl < 2 * $margin} {
            continue
        }
        set px [expr {min(max($x, $xl + $margin), $xh - $margin)}]
        set py [expr {($yl + $yh) / 2}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# The row pieces {x_low y_low x_high y_high} at the height y
proc spare_rows_at {rows y} {
    set pieces {}
    foreach row $rows {
        lassign $row xl yl xh yh
        if {$yl <= $y && $y < $yh} {
            lappend pieces $row
        }
    }
    return $pieces
}

# Checkerboard crossings over the core for a pitch and an offset, each moved onto a row: {column row x y}
proc spare_lattice {rows pitch offset_x offset_y margin} {
    set core [ord::get_db_core]
    set points {}
    set columns [expr {int(ceil(([$core dx] - $offset_x) / double($pitch)))}]
    set lines [expr {int(ceil(([$core dy] - $offset_y) / double($pitch)))}]
    for {set line 0} {$line <= $lines} {incr line} {
        for {set column 0} {$column <= $columns} {incr column} {
            if {($line + $column) % 2} {
                continue
            }
            set x [expr {min([$core xMin] + $offset_x + $column * $pitch, [$core xMax])}]
            set y [expr {min([$core yMin] + $offset_y + $line * $pitch, [$core yMax])}]
            lassign [spare_row_point $rows $x $y $margin] px py
            set moved [expr {abs($px - $x) + abs($py - $y) > $pitch / 4 ? "moved" : "on"}]
            lappend points [list $column $line $px $py $moved]
        }
    }
    return $points
}

# Distance, DBU, from each sample point of the rows to its nearest group
proc spare_nearest {points samples} {
    set nearest {}
    foreach sample $samples {
        lassign $sample sx sy
        set best {}
        foreach point $points {
            set distance [expr {abs([lindex $point 2] - $sx) + abs([lindex $point 3] - $sy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        lappend nearest $best
    }
    return $nearest
}

# Complete a set of groups: while a sample lies beyond the reach, add a group at the row point nearest that sample.
# Then drop, one at a time, each group that was moved off its crossing or added, where the rest still reach every
# sample. Returns the groups and the farthest sample's distance.
proc spare_complete {points samples rows reach margin prune} {
    set nearest [spare_nearest $points $samples]
    set added 0
    while 1 {
        set worst [tcl::mathfunc::max {*}$nearest]
        if {$worst <= $reach || $added >= 40} {
            break
        }
        # Of the samples out of reach, put the group at the row point that brings the most of them within reach
        set uncovered {}
        foreach distance $nearest sample $samples {
            if {$distance > $reach} {
                lappend uncovered $sample
            }
        }
        set best_count -1
        foreach candidate $uncovered {
            lassign [spare_row_point $rows {*}$candidate $margin] cx cy
            set count 0
            foreach sample $uncovered {
                if {abs($cx - [lindex $sample 0]) + abs($cy - [lindex $sample 1]) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set px $cx
                set py $cy
            }
        }
        lappend points [list a$added 0 $px $py]
        incr added
        set updated {}
        foreach distance $nearest sample $samples {
            lappend updated [expr {min($distance, abs($px - [lindex $sample 0]) + abs($py - [lindex $sample 1]))}]
        }
        set nearest $updated
    }
    if {$prune} {
        # Count the groups within reach of each sample, then drop each group whose samples all have another: the
        # added and moved groups first, then the crossings from the core's edges inwards
        set covers {}
        foreach sample $samples {
            lassign $sample sx sy
            set count 0
            foreach point $points {
                if {abs([lindex $point 2] - $sx) + abs([lindex $point 3] - $sy) <= $reach} {
                    incr count
                }
            }
            lappend covers $count
        }
        set core [ord::get_db_core]
        set order {}
        foreach point $points {
            set edge [expr {min([lindex $point 2] - [$core xMin], [$core xMax] - [lindex $point 2], \
                [lindex $point 3] - [$core yMin], [$core yMax] - [lindex $point 3])}]
            set first [expr {[lindex $point 4] eq "moved" || [string match a* [lindex $point 0]] ? 0 : 1}]
            lappend order [list $first $edge $point]
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 -integer $order]] {
            set point [lindex $entry 2]
            set mine {}
            set removable 1
            set index 0
            foreach sample $samples count $covers {
                if {abs([lindex $point 2] - [lindex $sample 0]) + abs([lindex $point 3] - [lindex $sample 1]) <= $reach} {
                    if {$count < 2} {
                        set removable 0
                        break
                    }
                    lappend mine $index
                }
                incr index
            }
            if {$removable} {
                foreach index $mine {
                    lset covers $index [expr {[lindex $covers $index] - 1}]
                }
                set points [lsearch -all -inline -not -exact $points $point]
            }
        }
        set nearest [spare_nearest $points $samples]
    }
    return [list $points [tcl::mathfunc::max {*}$nearest]]
}

# Add the groups: choose the offset of the checkerboard that reaches every row sample within spare_reach_um with
# the fewest groups, then create, tie and place each group's cells around its point
proc add_spare_groups {} {
    global spare_pitch_um spare_reach_um spare_cells spare_tie_loads tie_high tie_low
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pitch [ord::microns_to_dbu $spare_pitch_um]
    set reach [ord::microns_to_dbu $spare_reach_um]
    set margin [ord::microns_to_dbu 20]
    set merge [ord::microns_to_dbu 40]
    set rows [spare_rows]

    # Sample every fifth row every 20 um, and both ends of every row
    set samples {}
    set step [ord::microns_to_dbu 20]
    set index 0
    foreach row $rows {
        lassign $row xl yl xh yh
        set y [expr {($yl + $yh) / 2}]
        lappend samples [list $xl $y] [list $xh $y]
        if {$index % 5 == 0} {
            for {set x [expr {$xl + $step}]} {$x < $xh} {incr x $step} {
                lappend samples [list $x $y]
            }
        }
        incr index
    }

    set chosen {}
    foreach fraction_x {0.0 0.25 0.5 0.75} {
        foreach fraction_y {0.0 0.25 0.5 0.75} {
            set offset_x [expr {int($fraction_x * $pitch)}]
            set offset_y [expr {int($fraction_y * $pitch)}]
            set points [spare_lattice $rows $pitch $offset_x $offset_y $margin]
            # Crossings moved within 40 um of another make one group
            set unique {}
            foreach point $points {
                set near 0
                foreach kept $unique {
                    if {abs([lindex $kept 2] - [lindex $point 2]) + abs([lindex $kept 3] - [lindex $point 3]) < $merge} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    lappend unique $point
                }
            }
            lassign [spare_complete $unique $samples $rows $reach $margin 0] complete worst
            puts [format "spares: offset %.0f %.0f um: %d crossings, %d groups after completion, reach %.1f um" \
                [ord::dbu_to_microns $offset_x] [ord::dbu_to_microns $offset_y] [llength $unique] [llength $complete] \
                [ord::dbu_to_microns $worst]]
            if {$worst <= $reach && ($chosen eq "" || [llength $complete] < [llength [lindex $chosen 0]])} {
                set chosen [list $unique $complete]
            }
        }
    }
    if {$chosen eq ""} {
        fail "spares: no offset of the $spare_pitch_um um checkerboard reaches every row within $spare_reach_um um"
    }
    # Complete the chosen offset again, dropping the groups that the others make unneeded
    lassign [spare_complete [lindex $chosen 0] $samples $rows $reach $margin 1] chosen worst
    puts [format "spares: %d groups, reach %.1f um on the rows" [llength $chosen] [ord::dbu_to_microns $worst]]

    # Create each group: its cells in two rows around the point, its tie cells, and the ties' nets
    set row_height [ord::microns_to_dbu 3.78]
    set row_orients {}
    set site_x ""
    foreach row [$block getRows] {
        dict set row_orients [[$row getBBox] yMin] [$row getOrient]
        set origin [lindex [$row getOrigin] 0]
        set site_x [expr {$site_x eq "" ? $origin : min($site_x, $origin)}]
        set site_width [[$row getSite] getWidth]
    }
    set groups 0
    set moved 0
    set area 0.0
    foreach point $chosen {
        lassign $point column line x y
        if {[string match a* $column]} {
            # A group added where the checkerboard left a gap: numbered after the last row
            set prefix [format "spare_r%02d_c%02d" [expr {90 + [string range $column 1 end] / 100}] \
                [expr {[string range $column 1 end] % 100}]]
        } else {
            set prefix [format "spare_r%02d_c%02d" $line $column]
        }
        set cells {}
        set loads {hi {} lo {}}
        foreach {role master_name pins} $spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                fail "spares: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            lappend cells $inst
            foreach {pin tie} $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    fail "spares: $master_name has no pin $pin"
                }
                dict lappend loads $tie $iterm
            }
        }
        foreach tie {hi lo} {
            lassign [expr {$tie eq "hi" ? $tie_high : $tie_low}] tie_master tie_pin
            set pins [dict get $loads $tie]
            set count [expr {int(ceil([llength $pins] / double($spare_tie_loads)))}]
            for {set index 0} {$index < $count} {incr index} {
                # The net's name differs from its cell's: a SPEF names a net's nodes NET:N, which a reader takes
                # for a pin of a cell of the same name
                set inst [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie${tie}$index]
                set net [odb::dbNet_create $block ${prefix}_tied_${tie}$index]
                [$inst findITerm $tie_pin] connect $net
                foreach iterm [lrange $pins [expr {$index * $spare_tie_loads}] \
                    [expr {($index + 1) * $spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                lappend cells $inst
            }
        }
        # Two rows of cells on legal sites, centred on the point where two rows hold them. The cells are fixed before
        # the logic is legalized, so that the legalizer places the logic round them and never spreads a group:
        # legalized with the logic, 5 groups of the first build with spares ended with cells up to 390 um apart.
        set width 0
        set widest 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
            set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
        }
        set half [expr {$width / 2}]
        set extent [expr {$half + $widest}]
        # Of the pairs of rows from three below the point's to two above it, the place nearest the point where both
        # rows hold the group's width between blockages and fixed cells
        set best ""
        for {set shift -3} {$shift <= 2} {incr shift} {
            set lower_y [expr {$y + $shift * $row_height}]
            foreach lower_row [spare_rows_at $rows $lower_y] {
                foreach upper_row [spare_rows_at $rows [expr {$lower_y + $row_height}]] {
                    set low [expr {max([lindex $lower_row 0], [lindex $upper_row 0])}]
                    set high [expr {min([lindex $lower_row 2], [lindex $upper_row 2]) - $extent}]
                    set start [expr {min(max($x - $extent / 2, $low), $high)}]
                    set offset [expr {$start - $site_x}]
                    set up [expr {$site_x + (($offset + $site_width - 1) / $site_width) * $site_width}]
                    set down [expr {$site_x + ($offset / $site_width) * $site_width}]
                    if {$up <= $high} {
                        set start $up
                    } elseif {$down >= $low} {
                        set start $down
                    } else {
                        continue
                    }
                    set cost [expr {abs($start + $extent / 2 - $x) + abs($lower_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $start $lower_row $upper_row]
                    }
                }
            }
        }
        if {$best eq ""} {
            fail "spares: no two rows near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) hold $prefix"
        }
        lassign $best cost start first_row second_row
        if {[lindex $best 0] > [ord::microns_to_dbu 5]} {
            incr moved
        }
        set row_y [lindex $first_row 1]
        set used 0
        foreach inst $cells {
            set master [$inst getMaster]
            if {$used > 0 && $used + [$master getWidth] > $half + [$master getWidth] / 2 \
                && $row_y == [lindex $first_row 1]} {
                set row_y [lindex $second_row 1]
                set used 0
            }
            $inst setOrient [dict get $row_orients $row_y]
            $inst setLocation [expr {$start + $used}] $row_y
            $inst setPlacementStatus PLACED
            incr used [$master getWidth]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        incr groups
    }
    puts [format "metrics: %d spare groups of %d cells, %.1f um2, pitch %s um, %d moved off their points" $groups \
        [llength $cells] $area $spare_pitch_um $moved]
    return $groups
}

# Fix each spare where add_spare_groups put it, before the logic is legalized, and keep every later step off it
proc fix_spare_groups {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    if {$count == 0} {
        fail "spares: no spare cell to fix"
    }
    puts "metrics: $count spare cells fixed"
}

# Keep every later step's optimization off the spares. After global_connect: a dont_touch cell gets no supply.
proc protect_spare_groups {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "metrics: $count spare cells dont_touch"
}
