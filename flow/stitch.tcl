# Beetlehead-LSP scan chain stitching

source flow/backend.tcl

read_db $build_dir/placed.odb
read_timing_libraries $timing_corner
read_constraints $func_sdc
# Free the scan ports, so that the resizer buffers the scan_en tree and the new loads
unset_case_analysis [get_ports {scan_en scan_mode}]
set_estimated_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set core [ord::get_db_core]
set lockup_cell sg13g2_dllrq_1
set scan_port_buffer sg13g2_buf_4
# First stages of the synchronizers, which no chain may end on
set first_stages {*_sync.stage$* u_core_reset.stage$* u_apb_reset.stage$*}
set band_count [expr {2 * $scan_chain_count}]

proc first_stage {inst} {
    global first_stages
    foreach pattern $first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

proc distance {first second} {
    lassign [location $first] x1 y1
    lassign [location $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Sort the flops by clock
set falling {}
set rising {}
set count 0
set spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    # A spare flop (flow/spares.tcl) has its clock and scan pins tied and joins no chain
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] port edge
    if {$port ni {clk_core pclk} || ($edge eq "fall" && $port ne "clk_core")} {
        fail "[$inst getName] is clocked by the $edge edge of $port"
    }
    set domain($inst) $port
    set clock_edge($inst) $edge
    if {$edge eq "fall"} {
        lappend falling $inst
    } else {
        lappend rising $inst
    }
    incr count
}
puts "scan: $count scan flops, [llength $falling] on the falling edge of clk_core, $spares spare flops left out"

# Order the falling-edge flops from south to north, the others along bands that alternate in direction
set core_lly [microns [$core yMin]]
set band_height [expr {[microns [$core dy]] / $band_count}]
set keyed {}
foreach inst $falling {
    lassign [location $inst] x y
    lappend keyed [list $inst [format %012.3f%012.3f $y $x]]
}
set falling [lmap pair [lsort -index 1 $keyed] { lindex $pair 0 }]
set keyed {}
foreach inst $rising {
    lassign [location $inst] x y
    set band [expr {min($band_count - 1, int(($y - $core_lly) / $band_height))}]
    set along [expr {$band % 2 ? 1e5 - $x : $x}]
    lappend keyed [list $inst [format %04d%012.3f $band $along]]
}
set rising [lmap pair [lsort -index 1 $keyed] { lindex $pair 0 }]

# Keep the pclk flops together where their middle one falls, so that few lockup latches are needed
set apb {}
set core_flops {}
foreach inst $rising {
    if {$domain($inst) eq "pclk"} {
        lappend apb $inst
    } else {
        lappend core_flops $inst
    }
}
set middle [lsearch -exact $rising [lindex $apb [expr {[llength $apb] / 2}]]]
set before [expr {$middle - [llength $apb] / 2}]
set rising [concat [lrange $core_flops 0 [expr {$before - 1}]] $apb [lrange $core_flops $before end]]

# Cut both orders into chains whose lengths differ by at most one
set chains {}
set falling_start 0
set rising_start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$count / $scan_chain_count + ($chain < $count % $scan_chain_count)}]
    set falling_end [expr {($chain + 1) * [llength $falling] / $scan_chain_count}]
    set head [lrange $falling $falling_start [expr {$falling_end - 1}]]
    set rising_end [expr {$rising_start + $length - [llength $head]}]
    set tail [lrange $rising $rising_start [expr {$rising_end - 1}]]
    set falling_start $falling_end
    set rising_start $rising_end

    # Enter the rising-edge part at its end nearer to the head
    if {[llength $head] && [distance [lindex $head end] [lindex $tail end]] < [distance [lindex $head end] [lindex $tail 0]]} {
        set tail [lreverse $tail]
    }
    set members [concat $head $tail]

    # Move a synchronizer's first stage off the end of the chain and off a change of clock
    # Sign-off lets a first stage feed nothing but its second stage and the next flop of the chain, so neither the
    # scan output nor a lockup latch may follow it.
    for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        set next [lindex $members [expr {$index + 1}]]
        if {![first_stage $inst] || ($next ne "" && $domain($next) eq $domain($inst))} {
            continue
        }
        set before [lindex $members [expr {$index - 1}]]
        if {$index == 0 || $domain($before) ne $domain($inst) || $clock_edge($before) ne $clock_edge($inst) ||
            [first_stage $before]} {
            fail "chain $chain: no flop of its clock to swap with [$inst getName]"
        }
        set members [lreplace $members [expr {$index - 1}] $index $inst $before]
        puts "scan: moved [$inst getName] back one place in chain $chain, ahead of a change of clock or the end"
    }
    lappend chains $members
}
if {$rising_start != [llength $rising] || $falling_start != [llength $falling]} {
    fail "the chains hold [expr {$rising_start + $falling_start}] of $count flops"
}

# Connect a pin to a net, or to a new net when the pin has none
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Find a port bit of a bus
proc bus_port {name index} {
    global block
    set bterm [$block findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
        fail "no port $name\[$index\]"
    }
    return $bterm
}

# Drop the escapes that odb keeps in front of brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc place_beside {inst anchor} {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}

# Add a latch that is open while its clock is low, with its reset tied off
proc add_lockup {name data clock anchor} {
    global block lockup_cell tie_high
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] ${name}_tie]
    place_beside $latch $anchor
    place_beside $tie $anchor
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    [$tie findITerm [lindex $tie_high 1]] connect [odb::dbNet_create $block ${name}_reset_n]
    [$latch findITerm RESET_B] connect [[$tie findITerm [lindex $tie_high 1]] getNet]
    return [net_of [$latch findITerm Q] ${name}_q]
}

# Buffer the scan inputs at their pins
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [bus_port scan_in $chain]
    set port_net [$bterm getNet]
    if {[llength [$port_net getITerms]]} {
        fail "scan_in\[$chain\] is already connected"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect [odb::dbNet_create $block scan_in_buffered_$chain]
    $buffer setLocation [expr {[$core xMin] + [ord::microns_to_dbu 2]}] [[$bterm getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set input_buffer($chain) $buffer
}

# Stitch each chain from scan_in to scan_out
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set scan_mode_net [[[$iterm getInst] findITerm X] getNet]
    }
}
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain position instance kind clock_net domain (names as the timer and netlist give them)"
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [[$input_buffer($chain) findITerm X] getNet]
    set previous_inst NULL
    set position 0
    foreach inst [lindex $chains $chain] {
        set clock_net [[$inst findITerm CLK] getNet]

        # Retime scan_in for a falling-edge head with a latch on the uninverted clock. The head flop then takes
        # the value that the tester launched a full cycle earlier, and no path from the port has only half a period.
        # The latch sits beside the head flop, so that the wire from the port gives the hold margin at the latch.
        if {$previous_inst eq "NULL" && $clock_edge($inst) eq "fall"} {
            set launch_clock [[[driver_of $clock_net] findITerm A] getNet]
            set name scan_lockup_${chain}_head
            set previous [add_lockup $name $previous $launch_clock $inst]
            puts $handle "$chain $position $name lockup [plain [$launch_clock getName]] $domain($inst)"
            incr position
            incr lockups
        }

        # Hold the data across a change of clock with a latch open in the low phase of the launching clock
        if {$previous_inst ne "NULL" && $domain($previous_inst) ne $domain($inst)} {
            set launch_clock [[$previous_inst findITerm CLK] getNet]
            set name scan_lockup_${chain}_$position
            set previous [add_lockup $name $previous $launch_clock $previous_inst]
            puts $handle "$chain $position $name lockup [plain [$launch_clock getName]] $domain($previous_inst)"
            incr position
            incr lockups
        }

        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        puts $handle "$chain $position [plain [$inst getName]] $clock_edge($inst) [plain [$clock_net getName]] $domain($inst)"
        set previous [net_of [$inst findITerm Q] scan_chain_${chain}_$position]
        set previous_inst $inst
        incr position
    }

    # Replace the tie behind the scan_out port buffer
    set out_net [[bus_port scan_out $chain] getNet]
    set buffer NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        fail "scan_out\[$chain\] has no port buffer"
    }
    # Gate the chain's end with scan_mode, which keeps scan_out low in functional operation
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: chain $chain, [llength [lindex $chains $chain]] flops, ends on [[lindex $chains $chain end] getName]"
}
close $handle
puts "scan: $lockups lockup latches"

# Repair the scan enable tree and the new loads, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supply_connections

# Report timing with scan_en low
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -from [get_ports scan_in*] -format end -group_path_count 8
report_checks -path_delay max -to [get_ports scan_out*] -format end -group_path_count 8

write_db $build_dir/stitched.odb
