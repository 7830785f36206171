# Beetlehead-LSP review findings R5 and R6

source flow/backend.tcl

# Run the channel part on the placed design and the hold part on the final one, each in a session of its own
set step $::env(REVIEW_STEP)
set default [dict get {channels placed.odb hold final.odb} $step]
set database [expr {[info exists ::env(REVIEW_DB)] ? $::env(REVIEW_DB) : "$build_dir/$default"}]
if {![file readable $database]} {
    fail "no database $database"
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/review_$step.txt w]

proc say {text} {
    global report
    puts "review: $text"
    puts $report $text
}

read_db $database
set block [ord::get_db_block]

# Measure the channel of each macro pair on the placed design
if {$step eq "channels"} {
set site_area 0.0
foreach pair {{u_delay0 u_delay1} {u_result0 u_result1} {u_coef0 u_coef1}} {
    set boxes {}
    foreach name $pair {
        set inst [$block findInst $name.u_macro]
        if {$inst eq "NULL"} {
            fail "no macro $name.u_macro"
        }
        lappend boxes [$inst getBBox]
    }
    lassign $boxes upper lower
    if {[$upper yMin] < [$lower yMin]} {
        lassign $boxes lower upper
    }
    set x0 [expr {max([$upper xMin], [$lower xMin])}]
    set x1 [expr {min([$upper xMax], [$lower xMax])}]
    set y0 [$lower yMax]
    set y1 [$upper yMin]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            incr cells
        }
    }
    set channel_area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
    say [format "R6 channel %s: %.1f um by %.1f um, %d cells, %.0f um2 of cells, density %.1f%%" \
        [lindex $pair 0] [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
        $cells $cell_area [expr {100.0 * $cell_area / $channel_area}]]
}

# Measure each result output register's distance to its port
set farthest 0.0
set total 0.0
set count 0
foreach bterm [$block getBTerms] {
    if {![string match {res_data*} [$bterm getName]] && [$bterm getName] ne "res_valid"} {
        continue
    }
    set inst [driver_of [$bterm getNet]]
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    lassign [$bterm getFirstPinLocation] ok px py
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    incr count
}
if {$count != 97} {
    fail "found $count result ports, want 97"
}
# The output stage belongs at the channel's east end: three register columns and the port buffers take 100 um
set distance_limit 100.0
say [format "R6 result output registers: %d, distance to the east pins %.1f um on average, %.1f um at most (limit %.0f um), %s" \
    $count [expr {$total / $count}] $farthest $distance_limit [expr {$farthest <= $distance_limit ? "met" : "MISSED"}]]
close $report
exit
}

# Time the macro inputs for hold at both corners
read_corner_libraries
read_functional_constraints
set ::clock_tree_built 1
read_functional_constraints
extract_corners review
set macro_inputs {}
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match A_BIST* $name] || $name eq "A_CLK"} {
            continue
        }
        lappend macro_inputs [$inst getName]/$name
        set driver [driver_of [$iterm getNet]]
        while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            incr hold_buffers
            set driver [driver_of [[$driver findITerm A] getNet]]
        }
    }
}
set pins [get_pins $macro_inputs]
foreach corner {slow fast} {
    set worst 1e9
    foreach pin $pins {
        set path [find_timing_paths -path_delay min -to $pin -corner $corner]
        if {[llength $path]} {
            set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
        }
    }
    say [format "R5 hold at %d macro inputs, %s corner: worst slack %.3f ns" [llength $pins] $corner $worst]
}
say "R5 buffers between the falling-edge registers and the macro inputs: $hold_buffers"
close $report
