# Core utilization at the start and at the end

source flow/settings.tcl

set start_database [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/floorplan.odb"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set tolerance 0.01

proc finish {ok message} {
    puts "utilization: [expr {$ok ? "PASS" : "FAIL"}] $message"
    exit [expr {!$ok}]
}

# Sum cells and macros over the core. Fillers and decaps only fill gaps, so they are counted apart.
proc measure {path} {
    if {![file readable $path]} {
        finish 0 "database $path is missing"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        finish 0 "can't read $path: $message"
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
        finish 0 "$path has no core area"
    }
    set figures [dict create cells 0 cell_area 0.0 macros 0 macro_area 0.0 fillers 0 filler_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind filler
        } else {
            set kind cell
        }
        dict incr figures ${kind}s
        dict set figures ${kind}_area [expr {[dict get $figures ${kind}_area] + $area}]
    }
    dict set figures core_area $core_area
    dict set figures core [format "%.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    dict set figures utilization [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / $core_area}]
    odb::dbDatabase_destroy $db
    return $figures
}

proc show {name path figures} {
    dict with figures {
        puts [format "utilization: %-9s %s" $name $path]
        puts [format "utilization: %-9s core %s, %.0f um2" $name $core $core_area]
        puts [format "utilization: %-9s %d cells %.0f um2, %d macros %.0f um2, %d fillers and decaps %.0f um2 left out" \
            $name $cells $cell_area $macros $macro_area $fillers $filler_area]
        puts [format "utilization: %-9s %.2f%%" $name [expr {100 * $utilization}]]
    }
}

# Measure both databases
set start [measure $start_database]
show floorplan $start_database $start
set end [measure $database]
show final $database $end

# Judge the start against the target and report the growth
set start_pct [expr {100 * [dict get $start utilization]}]
set end_pct [expr {100 * [dict get $end utilization]}]
set target_pct [expr {100 * $utilization}]
puts [format "utilization: %.2f%% at the floorplan, %.2f%% at the end (%+.2f points), target %.0f%% at the start" \
    $start_pct $end_pct [expr {$end_pct - $start_pct}] $target_pct]
if {[dict get $start core_area] != [dict get $end core_area]} {
    finish 0 "the core changed between the floorplan and the end"
}
if {abs($start_pct - $target_pct) > 100 * $tolerance} {
    finish 0 [format "start utilization %.2f%% is not within %.0f point of %.0f%%" $start_pct [expr {100 * $tolerance}] $target_pct]
}
finish 1 [format "start %.2f%% (target %.0f%%), end %.2f%%" $start_pct $target_pct $end_pct]
