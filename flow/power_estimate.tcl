# Beetlehead-LSP power estimate

# Data pins take the activity of sign-off's workload run by name, where the name still exists, and the timer
# propagates the rest. Clock pins are set from the ports down, and a clock gate passes its input's transitions in the
# share of cycles that its enable is high. Sign-off's figure, from its own simulation of the final netlist, is the
# one that counts.

source flow/common.tcl

# Read the environment: POWER_DB, POWER_ACTIVITY (sign-off's activity/activity.tcl), POWER_OUT (a folder), and
# POWER_SPEF (a typical-corner SPEF, else parasitics are estimated from the placement)
foreach name {POWER_DB POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_DB POWER_ACTIVITY} {
    if {![file readable $::env($name)]} {
        fail "$name: cannot read $::env($name)"
    }
}
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# Read the typical corner, with the cell Liberty that sign-off reads
read_liberty [cell_liberty platform typ]
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_corners typ].lib
}
read_db $::env(POWER_DB)
read_constraints $func_sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted"
} else {
    set_estimated_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Annotate data pins by name from the workload
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    fail "$::env(POWER_ACTIVITY) holds no activity"
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
puts [format "power: %d of %d pins annotated by name (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]

# Walk each clock from its port and set every clock pin's activity
# Density is in transitions per second and duty is the share of time high, as in the annotation.
set block [ord::get_db_block]
array set clock_cell {}
array set level_count {}
array set sink_count {free 0 gated 0}
proc set_clock_net_activity {net density duty level gated} {
    global clock_cell level_count sink_count
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        sta::set_power_pin_activity $pin $density $duty
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set term [[$iterm getMTerm] getName]
        set name [string map {\\ {} / .} [$inst getName]]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
            set clock_cell($name) 1
            set key "$level $master"
            set level_count($key) [expr {[info exists level_count($key)] ? $level_count($key) + 1 : 1}]
            set next_duty [expr {[string match sg13g2_inv_* $master] ? 1.0 - $duty : $duty}]
            set_clock_net_activity [$output getNet] $density $next_duty [expr {$level + 1}] $gated
        } elseif {[string match sg13g2_slgcp_* $master] && $term eq "CLK"} {
            set share [lindex [get_property [get_pins [$inst getName]/GATE] activity] 1]
            set clock_cell($name) 1
            set key "$level $master"
            set level_count($key) [expr {[info exists level_count($key)] ? $level_count($key) + 1 : 1}]
            set_clock_net_activity [[$inst findITerm GCLK] getNet] [expr {$density * $share}] [expr {$duty * $share}] \
                [expr {$level + 1}] 1
        } else {
            incr sink_count([expr {$gated ? "gated" : "free"}])
        }
    }
}
foreach port {clk_core pclk} {
    if {![info exists ::so::activity($port)]} {
        fail "no workload activity for $port"
    }
    lassign $::so::activity($port) density duty
    set_clock_net_activity [[$block findBTerm $port] getNet] $density $duty 1 0
}
puts [format "power: %d clock cells, %d clock sinks behind a gate and %d clocked every cycle" \
    [array size clock_cell] $sink_count(gated) $sink_count(free)]

# Sum power by group and by cell
set scene [sta::cmd_scene]
array set group_power {}
array set cell_power {}
array set cell_count {}
array set unit_power {}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {} / .} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {[info exists clock_cell($name)]} {
        set group clock
    } elseif {[string match RM_* $cell]} {
        set group macro
    } elseif {[regexp {^sg13g2_(s?dfr|dll|dlh|slgcp)} $cell]} {
        set group sequential
    } else {
        set group combinational
    }
    puts $table [join [list $name $cell $group $internal $switching $leakage $total] \t]
    foreach {key value} [list $group,internal $internal $group,switching $switching $group,leakage $leakage \
        $group,total $total] {
        set group_power($key) [expr {[info exists group_power($key)] ? $group_power($key) + $value : $value}]
    }
    set unit [expr {[regexp {^(u_[a-z_0-9]+)\.} $name -> prefix] ? $prefix : "top or renamed"}]
    set key $group,$unit
    set unit_power($key) [expr {[info exists unit_power($key)] ? $unit_power($key) + $total : $total}]
    set key $group,$cell
    set cell_power($key) [expr {[info exists cell_power($key)] ? $cell_power($key) + $total : $total}]
    set cell_count($key) [expr {[info exists cell_count($key)] ? $cell_count($key) + 1 : 1}]
}
close $table

# Write the summary
set summary [open $out_dir/summary.txt w]
puts $summary "database $::env(POWER_DB), parasitics $parasitics"
set all 0.0
foreach group {clock sequential combinational macro} {
    foreach kind {internal switching leakage total} {
        if {![info exists group_power($group,$kind)]} {
            set group_power($group,$kind) 0.0
        }
    }
    set all [expr {$all + $group_power($group,total)}]
    puts $summary [format "%-14s %8.3f mW  internal %7.3f  switching %7.3f  leakage %7.4f" $group \
        [expr {1e3 * $group_power($group,total)}] [expr {1e3 * $group_power($group,internal)}] \
        [expr {1e3 * $group_power($group,switching)}] [expr {1e3 * $group_power($group,leakage)}]]
}
puts $summary [format "%-14s %8.3f mW" total [expr {1e3 * $all}]]
puts $summary "\nby cell"
foreach key [lsort [array names cell_power]] {
    puts $summary [format "  %-36s %6d  %8.3f mW" $key $cell_count($key) [expr {1e3 * $cell_power($key)}]]
}
puts $summary "\nby unit (cells that synthesis renamed count under top or renamed)"
foreach key [lsort [array names unit_power]] {
    if {$unit_power($key) < 1e-6} {
        continue
    }
    puts $summary [format "  %-36s %8.3f mW" $key [expr {1e3 * $unit_power($key)}]]
}
puts $summary "\nclock network by level from the port (level 1 is driven by the port)"
foreach key [lsort -dictionary [array names level_count]] {
    puts $summary [format "  level %-32s %6d" $key $level_count($key)]
}
puts $summary [format "\nclock sinks: %d behind a gate, %d clocked every cycle" $sink_count(gated) $sink_count(free)]
puts $summary "\nmemory pins high, percent of the time (enable, read, write)"
foreach name [lsort [lmap inst [get_cells -hierarchical -filter "ref_name =~ RM_*"] { get_full_name $inst }]] {
    set shares [lmap pin {A_MEN A_REN A_WEN} { expr {100.0 * [lindex [get_property [get_pins $name/$pin] activity] 1]} }]
    puts $summary [format "  %-20s %6.1f %6.1f %6.1f" $name {*}$shares]
}
close $summary
set handle [open $out_dir/summary.txt]
puts [read $handle]
close $handle
