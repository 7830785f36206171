# Spare cell reach: every placed standard cell within the limit (Manhattan) of a spare group's centre
# A group is the cells named spare_<row>_<column>_<cell> with one prefix (flow/spares.tcl); its centre is the mean of
# its cells' centres, and its cells must lie within 60 um of each other. A level whose settings place no spare groups
# (spare_pitch_um 0) is not measured.

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set reach_limit [expr {[info exists ::env(CHECK_SPARE_REACH)] ? $::env(CHECK_SPARE_REACH) : 150.0}]
set spread_limit [expr {[info exists ::env(CHECK_SPARE_SPREAD)] ? $::env(CHECK_SPARE_SPREAD) : 60.0}]
set expect_spares [expr {[info exists ::env(CHECK_SPARE_PITCH)] ? $::env(CHECK_SPARE_PITCH) : $spare_pitch_um}]

proc finish {ok message} {
    puts "spare_reach: [expr {$ok ? "PASS" : "FAIL"}] $message"
    exit [expr {!$ok}]
}

if {!($expect_spares > 0)} {
    puts "spare_reach: NOT MEASURED this level's settings place no spare groups (spare_pitch_um $expect_spares)"
    exit 0
}
if {![file readable $database]} {
    finish 0 "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish 0 "$database has no block"
}

# Gather the groups and the placed standard cells
array set sum_x {}
array set sum_y {}
array set members {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set name [$inst getName]
    if {[regexp {^(spare_r\d+_c\d+)_} $name -> group]} {
        if {![info exists members($group)]} {
            set members($group) 0
            set sum_x($group) 0.0
            set sum_y($group) 0.0
        }
        incr members($group)
        set sum_x($group) [expr {$sum_x($group) + $x}]
        set sum_y($group) [expr {$sum_y($group) + $y}]
        lappend group_x($group) $x
        lappend group_y($group) $y
        if {![$inst isFixed]} {
            finish 0 "spare cell $name is not fixed"
        }
        if {![$inst isDoNotTouch]} {
            finish 0 "spare cell $name is not dont_touch"
        }
        # Every input tied, every output open
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ![string match sg13g2_tie* [$master getName]]} {
                    finish 0 "spare output [$inst getName]/[[$iterm getMTerm] getName] is connected to [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                finish 0 "spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] \
                    && [string match ${group}_* [[$other getInst] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                finish 0 "spare input [$inst getName]/[[$iterm getMTerm] getName] is not tied to its group's tie cell"
            }
        }
    }
    lappend cells [list $name $x $y]
}
if {$unplaced} {
    finish 0 "$unplaced standard cells are not placed"
}
set groups [lsort [array names members]]
if {![llength $groups]} {
    finish 0 "the level's settings place spare groups (spare_pitch_um $expect_spares), but $database has none"
}
set sizes [lsort -unique [lmap group $groups { set members($group) }]]
puts "spare_reach: $database: [llength $groups] spare groups of $sizes cells, [llength $cells] placed standard cells"
if {[llength $sizes] != 1} {
    finish 0 "spare groups differ in size: $sizes cells"
}
# A group whose cells spread over more than the spread limit (half perimeter of their centres' box) is split: its
# centre is no place where its cells are, so it does not count for the reach
set compact {}
set split {}
foreach group $groups {
    set spread [expr {[tcl::mathfunc::max {*}$group_x($group)] - [tcl::mathfunc::min {*}$group_x($group)] + \
        [tcl::mathfunc::max {*}$group_y($group)] - [tcl::mathfunc::min {*}$group_y($group)]}]
    if {$spread > [ord::microns_to_dbu $spread_limit]} {
        lappend split [format "%s (%.1f um)" $group [ord::dbu_to_microns [expr {round($spread)}]]]
    } else {
        lappend compact $group
    }
}
if {[llength $split]} {
    puts "spare_reach: [llength $split] groups spread over more than $spread_limit um, left out of the reach: $split"
}
if {![llength $compact]} {
    finish 0 "every spare group is spread over more than $spread_limit um"
}
set centres [lmap group $compact { list [expr {$sum_x($group) / $members($group)}] [expr {$sum_y($group) / $members($group)}] }]

# Write the groups' centres in um, for the layout picture
if {[info exists ::env(CHECK_SPARE_PLACES)]} {
    set handle [open $::env(CHECK_SPARE_PLACES) w]
    foreach centre $centres {
        puts $handle [format "%.2f %.2f" [ord::dbu_to_microns [expr {round([lindex $centre 0])}]] \
            [ord::dbu_to_microns [expr {round([lindex $centre 1])}]]]
    }
    close $handle
}

# The farthest cell from its nearest centre
set worst -1
set worst_cell ""
set limit [ord::microns_to_dbu $reach_limit]
set over 0
foreach cell $cells {
    lassign $cell name x y
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $limit} {
        incr over
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
    }
}
set message [format "worst reach %.1f um (%s), limit %.1f um" [ord::dbu_to_microns [expr {round($worst)}]] $worst_cell \
    $reach_limit]
if {$over} {
    finish 0 "$over placed standard cells are farther than the limit from every spare group's centre; $message"
}
if {[llength $split]} {
    finish 0 "[llength $split] spare groups spread over more than $spread_limit um; $message over the other [llength $compact]"
}
finish 1 "[llength $cells] placed standard cells within reach of [llength $groups] spare groups; $message"
