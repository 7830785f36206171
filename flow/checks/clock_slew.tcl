# Clock-path slew against the SDC's limit

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/clock_slew"}]
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [lsort [glob -nocomplain constraints/*.sdc]]}]
set corners {slow typ fast}
file mkdir $work

proc finish {ok message} {
    puts "clock_slew: [expr {$ok ? "PASS" : "FAIL"}] $message"
    exit [expr {!$ok}]
}

# Count the clock-path limits written in an SDC file and the files it sources
proc count_limits {path} {
    set text [string map [list "\\\n" " "] [read [open $path]]]
    set count 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string match set_max_transition* $line] && [string match {*-clock_path*} $line]} {
            incr count
        } elseif {[regexp {^source\s+(\S+)$} $line -> sourced] && [file readable $sourced]} {
            incr count [count_limits $sourced]
        }
    }
    return $count
}

# Time each mode that sets a limit, at each corner, with each cell Liberty revision, in a session of its own
if {![info exists ::env(CHECK_CORNER)]} {
    if {![llength $sdc_files]} {
        finish 0 "no SDC files found"
    }
    set modes {}
    foreach sdc $sdc_files {
        if {![file readable $sdc]} {
            finish 0 "$sdc is missing"
        }
        set count [count_limits $sdc]
        puts "clock_slew: $sdc sets $count clock-path transition limits"
        if {$count} {
            lappend modes $sdc
        }
    }
    if {![llength $modes]} {
        # Nothing to judge: the level's SDC sets no clock-path limit. This is no pass: the summary counts it apart.
        puts "clock_slew: NOT MEASURED no SDC of this level sets set_max_transition -clock_path, so there is no\
            clock-path limit to measure ([join $sdc_files {, }])"
        exit 0
    }
    if {![file readable $database]} {
        finish 0 "database $database is missing"
    }
    if {$parasitics ni {extract placement}} {
        finish 0 "CHECK_PARASITICS is '$parasitics', not extract or placement"
    }
    puts "clock_slew: $database, parasitics by $parasitics"
    set failed {}
    foreach revision $liberty_revisions {
        foreach sdc $modes {
            set mode [file rootname [file tail $sdc]]
            foreach corner $corners {
                set result_file $work/$revision.$mode.$corner.result
                file delete $result_file
                set status [catch {
                    exec env CHECK_CORNER=$corner CHECK_MODE_SDC=$sdc CHECK_REVISION=$revision openroad -no_init \
                        -no_splash -threads $thread_count -exit [info script] > $work/$revision.$mode.$corner.log 2>@1
                }]
                set result [expr {[file readable $result_file] ? [string trim [read [open $result_file]]] : ""}]
                if {$result eq ""} {
                    set result "no result, see $work/$revision.$mode.$corner.log"
                }
                puts "clock_slew: $revision $mode $corner: $result"
                if {$status || ![string match "within limits*" $result]} {
                    lappend failed $revision/$mode/$corner
                }
            }
        }
    }
    if {$parasitics ne "extract"} {
        puts "clock_slew: note: placement estimates, not extracted parasitics"
    }
    if {[llength $failed]} {
        finish 0 "clock-path slew over its limit or not measured in: $failed"
    }
    finish 1 "clock-path slew within the SDC's limits in every mode and corner, with the $liberty_revisions cell Liberty"
}

# Load the corner
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_MODE_SDC)
set revision $::env(CHECK_REVISION)
set mode [file rootname [file tail $sdc]]
set result_file $work/$revision.$mode.$corner.result
proc result {ok text} {
    global result_file
    set handle [open $result_file w]
    puts $handle $text
    close $handle
    exit [expr {!$ok}]
}
read_db $database
read_liberty [cell_liberty $revision $corner]
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
}

# Record every clock-path limit as the SDC sets it
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    if {"-clock_path" in $args} {
        lappend clock_limits $args
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
if {[llength $clock_limits] != [count_limits $sdc]} {
    result 0 "$sdc has [count_limits $sdc] clock-path limits, but the timer saw [llength $clock_limits]"
}

# Annotate the parasitics
# Extract with the kit's pattern rules, as the sign-off corners do: capacitance times 1.12 at the slow corner and
# 0.88 at the fast one, through the unit line of the SPEF. Keep the SPEF for the next run on the same database.
if {$parasitics eq "extract"} {
    set spef $work/$corner.spef
    set stamp "[file normalize $database] [file mtime $database] patterns"
    set source_file $spef.source
    if {![file exists $spef] || ![file exists $source_file] || [string trim [read [open $source_file]]] ne $stamp} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $pdk_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_spef $spef
        set handle [open $spef]
        set text [read $handle]
        close $handle
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 typ 1.0 fast 0.88} $corner] PF" text]} {
            puts "clock_slew: $spef has no capacitance unit line"
            exit 1
        }
        set handle [open $spef w]
        puts -nonewline $handle $text
        close $handle
        set handle [open $source_file w]
        puts $handle $stamp
        close $handle
    }
    read_spef $spef
} else {
    set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
    set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [lindex $clock_rc 1]
    estimate_parasitics -placement
}

# Walk each limited clock from its sources through buffers, inverters, gates and muxes to the clock pins
set block [ord::get_db_block]
array set limit {}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc tighten {name value} {
    global limit
    if {[info exists limit($name)] && $limit($name) <= $value} {
        return 0
    }
    set limit($name) $value
    return 1
}
proc walk {net value} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![tighten [pin_name $iterm] $value]} {
                continue
            }
            set inst [$iterm getInst]
            switch -glob -- "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]" {
                sg13g2_buf_*/A - sg13g2_inv_*/A - sg13g2_slgcp_*/CLK - sg13g2_mux2_*/A0 - sg13g2_mux2_*/A1 {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            tighten [pin_name $output] $value
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
}
set ports {}
foreach entry $clock_limits {
    set value ""
    foreach word $entry {
        if {[string is double -strict $word]} {
            set value $word
        }
    }
    if {$value eq ""} {
        result 0 "no value in set_max_transition $entry"
    }
    foreach clock [lindex $entry end] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                set ports [lsort -unique [concat $ports $name]]
                set port_limit($name) [expr {[info exists port_limit($name)] ? min($port_limit($name), $value) : $value}]
                walk [$bterm getNet] $value
            } else {
                set iterm [sta::sta_to_db_pin $source]
                set limit($name) $value
                walk [$iterm getNet] $value
            }
        }
    }
}

# Compare each pin's slew with its limit, and give for each pin what drives it: the driving cell, its master, the
# net's loads, the net's capacitance (pins and wire, from the timer) and the half perimeter of its pins' box
proc driver_of_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {- - 0 0 0}
    }
    set driver "-"
    set master "-"
    if {[llength [$net getBTerms]]} {
        set driver "port:[[lindex [$net getBTerms] 0] getName]"
        set master port
    }
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
            set master [[[$other getInst] getMaster] getName]
        } else {
            incr loads
        }
    }
    # Half perimeter of the pins' box: the routed length is at least this
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set length 0
    if {[llength $xs]} {
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
            [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    }
    set capacitance 0
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
        sta::redirect_string_begin
        report_net -digits 4 [$net getName]
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {Total capacitance:\s*[0-9.eE+]+-([0-9.eE+]+)} $line -> value] ||
                [regexp {Total capacitance:\s*([0-9.eE+]+)} $line -> value]} {
                set capacitance $value
            }
        }
    }
    return [list $driver $master $loads $capacitance $length]
}
set worst_margin 1e9
set worst_pin ""
set over 0
set report [open $work/$revision.$mode.$corner.slew.txt w]
puts $report "# slew_ns limit_ns pin driver driver_master loads net_pF box_um ($revision $mode $corner)"
foreach name [concat $ports [array names limit]] {
    if {[info exists port_limit($name)]} {
        set pin [sta::find_pin $name]
        set value $port_limit($name)
    } else {
        set pin [sta::find_pin $name]
        set value $limit($name)
    }
    if {$pin eq "NULL" || $pin eq ""} {
        result 0 "pin $name is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    set drive {- - 0 0 0}
    if {[info exists port_limit($name)]} {
        set bterm [$block findBTerm $name]
        set drive [list port:$name port 0 0 0]
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && ![$iterm isOutputSignal] && $slew > 0.8 * $value} {
            set drive [driver_of_pin $iterm]
        }
    }
    puts $report [format "%.4f %.4f %s %s %s %d %s %.1f" $slew $value $name {*}$drive]
    if {$slew > $value} {
        incr over
    }
    if {$value - $slew < $worst_margin} {
        set worst_margin [expr {$value - $slew}]
        set worst_pin [format "%s (%.3f ns, limit %.3f)" $name $slew $value]
    }
}
close $report
set count [expr {[llength $ports] + [array size limit]}]
puts "clock_slew: $mode $corner: $count clock-path pins, worst $worst_pin"
if {$count == 0} {
    result 0 "no clock-path pins found"
}
if {$over} {
    result 0 "over the limit at $over of $count pins, worst $worst_pin"
}
result 1 "within limits at $count pins, worst $worst_pin"
