# Clock insertion delay and skew

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extract"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/clock_tree"}]
set insertion_limit 2.7
set skew_limit 0.6
set corners {slow typ fast}
file mkdir $work

proc finish {ok message} {
    puts "clock_tree: [expr {$ok ? "PASS" : "FAIL"}] $message"
    exit [expr {!$ok}]
}

# Time each corner with each cell Liberty revision in a session of its own
if {![info exists ::env(CHECK_CORNER)]} {
    if {![file readable $database]} {
        finish 0 "database $database is missing"
    }
    if {$parasitics ni {extract placement}} {
        finish 0 "CHECK_PARASITICS is '$parasitics', not extract or placement"
    }
    puts "clock_tree: $database, parasitics by $parasitics, limits $insertion_limit ns insertion and $skew_limit ns skew"
    set failed {}
    foreach revision $liberty_revisions {
        foreach corner $corners {
            set result_file $work/$revision.$corner.result
            file delete $result_file
            set status [catch {
                exec env CHECK_CORNER=$corner CHECK_REVISION=$revision openroad -no_init -no_splash \
                    -threads $thread_count -exit [info script] > $work/$revision.$corner.log 2>@1
            }]
            set result [expr {[file readable $result_file] ? [string trim [read [open $result_file]]] : ""}]
            if {$result eq ""} {
                puts "clock_tree: $revision $corner: no result, see $work/$revision.$corner.log"
                lappend failed $revision/$corner
                continue
            }
            puts "clock_tree: $revision $corner: $result"
            if {$status || ![string match "within limits*" $result]} {
                lappend failed $revision/$corner
            }
        }
    }
    if {$parasitics ne "extract"} {
        puts "clock_tree: note: placement estimates, not extracted parasitics"
    }
    if {[llength $failed]} {
        finish 0 "corners over the limits or not timed: $failed"
    }
    finish 1 "insertion and skew within limits at [join $corners {, }], with the $liberty_revisions cell Liberty"
}

# Load the corner
set corner $::env(CHECK_CORNER)
set revision $::env(CHECK_REVISION)
read_db $database
read_liberty [cell_liberty $revision $corner]
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
}
set ::clock_tree_built 1
read_sdc $func_sdc

# Measure the tree as built, without OCV: the derates belong to the slack checks.
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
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
            puts "clock_tree: $spef has no capacitance unit line"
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

# Count the inversions from a clock pin back to the port
set block [ord::get_db_block]
proc inverted {iterm} {
    global block
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ne "clk_core"} {
                error "[$iterm getName] is clocked from port [$bterm getName]"
            }
            return $inverted
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_slgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            default {
                error "[$iterm getName] is clocked through [$inst getName] ($master)"
            }
        }
    }
    error "[$iterm getName] has no driven clock net"
}

# Collect the arrivals at register and macro clock pins
set period [get_property [get_clocks clk_core] period]
set port [sta::find_pin clk_core]
set source(0) [get_property $port arrival_max_rise]
set source(1) [get_property $port arrival_max_fall]
set latencies {}
set macros 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[catch {inverted $iterm} odd]} {
        puts "clock_tree: $odd"
        set handle [open $work/$revision.$corner.result w]
        puts $handle "could not trace [get_full_name $pin]"
        close $handle
        exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend latencies [list [expr {$arrival - $source($odd)}] [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
    }
}
if {[llength $latencies] == 0} {
    set handle [open $work/$revision.$corner.result w]
    puts $handle "no clock pins found"
    close $handle
    exit 1
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Report the spread and judge it
puts "clock_tree: $corner: [llength $latencies] clock pins, $macros on macros"
puts [format "clock_tree: %s: earliest %.3f ns at %s" $corner $earliest $earliest_pin]
puts [format "clock_tree: %s: latest %.3f ns at %s" $corner $latest $latest_pin]
set handle [open $work/$revision.$corner.latency.txt w]
foreach entry $latencies {
    puts $handle [format "%.4f %s" {*}$entry]
}
close $handle
set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
set verdict [expr {$ok ? "within limits" : "over the limits"}]
set handle [open $work/$revision.$corner.result w]
puts $handle [format "%s, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d pins" \
    $verdict $latest $insertion_limit $skew $skew_limit [llength $latencies]]
close $handle
exit [expr {!$ok}]
