# Beetlehead-LSP engineering change 1 on release 1.3's final database

source flow/backend.tcl
package require json
set_thread_count 8
fconfigure stdout -buffering line

set base_dir $::env(EC1_BASE)
set logic_json $::env(EC1_LOGIC)
set reports $build_dir/reports
file mkdir $reports

read_corner_libraries
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_functional_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set_estimated_rc
foreach corner $repair_corners {
    read_spef -corner $corner $base_dir/final_$corner.spef
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "net $name is not in the start database"
    }
    return $net
}

proc output_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "cell $inst_name is not in the start database"
    }
    return [[$inst findITerm Q] getNet]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Report the paths that the mask joins, before the change
# The mask select sits between result_valid and the result buffer's write logic, which feeds the memory request
# registers ahead of the falling-edge wrapper registers.
foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    foreach net_name {result_valid result_spot[0] result_spot[1] result_spot[2] result_spot[3]} {
        set path_type [expr {$corner eq "slow" ? "max" : "min"}]
        set path [lindex [find_timing_paths -through [sta::find_net $net_name] -path_delay $path_type -scenes $corner] 0]
        if {$path eq ""} {
            fail "no timed path through $net_name"
        }
        puts [format "metrics: before, %s, worst %s slack through %s %.3f ns, to %s" $corner \
            [expr {$path_type eq "max" ? "setup" : "hold"}] $net_name [expr {1e9 * [$path slack]}] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -through [get_nets result_valid] -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 \
    > $reports/before_result_valid_slow.txt

# Record each start cell's master and place, and each net's pins
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# Free the sites of the fill cells
remove_fillers
global_route -start_incremental

# Read the change's logic, synthesized alone
set handle [open $logic_json]
set logic [dict get [json::json2dict [read $handle]] modules ec1_logic]
close $handle

# Add the mask register
# The twelve flops keep the names that synthesis gives the patched RTL, so the equivalence check pairs them. Their
# clock, reset, scan enable and chain connections are made once they are placed.
set mask_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_2] "spot_mask\\\[$bit\\\]\$_DFFE_PN0P_"]
    set q_net [odb::dbNet_create $block "spot_mask\\\[$bit\\\]"]
    [$flop findITerm Q] connect $q_net
    lappend mask_flops $flop
}

# Tie each port of the logic to its net in the start database
set idle_flop [$block findInst {u_registers.state\[0\]$_DFF_PN1_}]
if {$idle_flop eq "NULL" || [[$idle_flop getMaster] getName] ne "sg13g2_sdfrbp_2"} {
    fail "the register block's idle flop is missing or not the reset-to-0 scan flop"
}
set idle_n_net [[$idle_flop findITerm Q] getNet]
set read_data_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend read_data_flops [driver_of [net_named "access_read_data\\\[$bit\\\]"]]
}
set revision_flop [driver_of [net_named {access_read_data\[28\]}]]
set error_flop [driver_of [net_named access_error]]

proc port_net {port bit} {
    global idle_n_net mask_flops read_data_flops revision_flop error_flop
    switch $port {
        access_valid - access_write - result_valid {
            return [net_named $port]
        }
        access_address {
            return [net_named "access_address\\\[[expr {$bit + 2}]\\\]"]
        }
        access_write_data - result_spot {
            return [net_named "$port\\\[$bit\\\]"]
        }
        idle_n {
            return $idle_n_net
        }
        spot_mask {
            return [[[lindex $mask_flops $bit] findITerm Q] getNet]
        }
        read_data_next {
            return [[[lindex $read_data_flops $bit] findITerm D] getNet]
        }
        revision_next {
            return [[$revision_flop findITerm D] getNet]
        }
        error_next {
            return [[$error_flop findITerm D] getNet]
        }
    }
    return ""
}

# Whether a load serves only the scan chain: a scan input, or a buffer (a hold buffer of the chain) whose loads all do
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads [net_loads [[$inst findITerm X] getNet]]
    if {![llength $loads]} {
        return 0
    }
    foreach load $loads {
        if {![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Give each output of the logic a new net, and move the old net's loads onto it
# kept takes every functional load of result_valid, which only the result buffer reads. The scan chain's pin stays,
# and so does a hold buffer in front of it: moved to kept, it would gate the chain with the mask in shift.
set net_of_bit [dict create]
dict for {port attributes} [dict get $logic ports] {
    set bits [dict get $attributes bits]
    for {set index 0} {$index < [llength $bits]} {incr index} {
        set bit [lindex $bits $index]
        if {[dict get $attributes direction] eq "input"} {
            set net [port_net $port $index]
            if {$net eq ""} {
                fail "no start net for logic input $port\[$index\]"
            }
            dict set net_of_bit $bit $net
            continue
        }
        set net [odb::dbNet_create $block "ec1_${port}_$index"]
        dict set net_of_bit $bit $net
        switch $port {
            spot_mask_next {
                [[lindex $mask_flops $index] findITerm D] connect $net
            }
            kept {
                foreach iterm [net_loads [net_named result_valid]] {
                    if {![scan_only $iterm]} {
                        $iterm disconnect
                        $iterm connect $net
                        puts "ec1: [pin_name $iterm] moves from result_valid to kept"
                    }
                }
            }
            read_data_patched - revision_patched - error_patched {
                set flop [switch $port {
                    read_data_patched { lindex $read_data_flops $index }
                    revision_patched { set revision_flop }
                    error_patched { set error_flop }
                }]
                set d_pin [$flop findITerm D]
                $d_pin disconnect
                $d_pin connect $net
            }
            default {
                fail "logic output $port has no place in the database"
            }
        }
    }
}

# Add the logic's cells
set logic_cells {}
set count 0
dict for {cell_name cell} [dict get $logic cells] {
    set master [$db findMaster [dict get $cell type]]
    if {$master eq "NULL"} {
        fail "logic cell $cell_name has no master [dict get $cell type]"
    }
    set inst [odb::dbInst_create $block $master ec1_logic_$count]
    incr count
    dict for {pin bits} [dict get $cell connections] {
        set bit [lindex $bits 0]
        if {![string is integer $bit]} {
            fail "logic cell $cell_name has the constant $bit on $pin"
        }
        if {![dict exists $net_of_bit $bit]} {
            dict set net_of_bit $bit [odb::dbNet_create $block ec1_logic_net_$bit]
        }
        [$inst findITerm $pin] connect [dict get $net_of_bit $bit]
    }
    lappend logic_cells $inst
}
puts "metrics: ec1, [llength $logic_cells] logic cells and [llength $mask_flops] flops added"

# Place each new cell at the mean of the pins that it joins
# Cells on new nets only take the mean of their placed neighbours, over three passes.
set new_cells [concat $mask_flops $logic_cells]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || (!$pass && $other_inst in $new_cells)} {
                    continue
                }
                if {[$other_inst getPlacementStatus] ne "NONE"} {
                    lassign [location $other_inst] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        fail "[$inst getName] has no placed neighbour"
    }
}

# Keep every net that the change loads within a fanout of 8
# Sign-off holds each net to the Liberty's fanout limit of 8, antenna diodes aside. Where the new loads take a net
# over it, a buf_4 beside them drives the new loads and as many of the old ones as the net must shed. Scan inputs go
# first, then hold buffers, then the loads nearest the new ones, so functional paths are the last to gain a stage.
proc real_loads {net} {
    return [lmap iterm [net_loads $net] { expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $iterm} }]
}

proc shed_order {iterm place} {
    set inst [$iterm getInst]
    set rank 2
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set rank 0
    } elseif {[string match hold* [$inst getName]]} {
        set rank 1
    }
    return [list $rank [distance [location $inst] $place] $iterm]
}

set fanout_buffers {}
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {net_name net} $touched {
    set loads [real_loads $net]
    if {[llength $loads] <= 8} {
        continue
    }
    set new_loads {}
    set old_loads {}
    foreach iterm $loads {
        if {[$iterm getInst] in $new_cells} {
            lappend new_loads $iterm
        } else {
            lappend old_loads $iterm
        }
    }
    set xs [lmap iterm $new_loads { lindex [location [$iterm getInst]] 0 }]
    set ys [lmap iterm $new_loads { lindex [location [$iterm getInst]] 1 }]
    set place [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    set buffers [expr {int(ceil(([llength $loads] - 8) / 7.0))}]
    while 1 {
        set shed [expr {max(0, [llength $old_loads] + $buffers - 8)}]
        if {[llength $new_loads] + $shed <= 8 * $buffers} {
            break
        }
        incr buffers
    }
    set ordered [lsort -integer -index 1 [lmap iterm $old_loads { shed_order $iterm $place }]]
    set ordered [lsort -integer -index 0 $ordered]
    set moved [concat $new_loads [lmap entry [lrange $ordered 0 [expr {$shed - 1}]] { lindex $entry 2 }]]
    for {set index 0} {$index < $buffers} {incr index} {
        set group [lrange $moved [expr {$index * 8}] [expr {$index * 8 + 7}]]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ec1_fanout_[llength $fanout_buffers]]
        set driven [odb::dbNet_create $block ec1_fanout_[llength $fanout_buffers]_net]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $driven
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        set gx [mean [lmap iterm $group { lindex [location [$iterm getInst]] 0 }]]
        set gy [mean [lmap iterm $group { lindex [location [$iterm getInst]] 1 }]]
        $buffer setLocation [expr {round($gx)}] [expr {round($gy)}]
        $buffer setPlacementStatus PLACED
        lappend fanout_buffers $buffer
        set old_count [llength [lmap iterm $group { expr {$iterm in $old_loads ? $iterm : [continue]} }]]
        puts "ec1: [$buffer getName] takes [llength $group] loads of $net_name, $old_count of them old"
    }
}
set new_cells [concat $new_cells $fanout_buffers]
puts "metrics: ec1, [llength $fanout_buffers] buffers for fanout"

# Legalize the new cells into free sites around the locked start cells
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 0]
    }
}
check_placement -verbose

# Find the nearest net of a kind that can take one more load
# The kit's Liberty allows a fanout of 8, so a net that already drives 8 pins is passed over.
proc nearest_spare_net {nets place} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [net_loads $net]] >= 8} {
            continue
        }
        set driver_place [location [driver_of $net]]
        set d [distance $driver_place $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no net with a spare load"
    }
    return $best
}

# Trace a net back through buffers to the pin or cell output that drives it
proc net_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [driver_of $net]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the register clock leaves, the core reset nets and the scan enable nets
# The mask register is clocked like CTRL and WINDOW, from a leaf of the ungated register tree, and reset by the
# core reset, as the enable flop is.
set reset_root [net_root [[[$block findInst {enable$_DFFE_PN0P_}] findITerm RESET_B] getNet]]
set clock_leaves {}
set reset_nets {}
set scan_enable_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_*_clk_core_regs [$net getName]] &&
        [[driver_of $net] getMaster] eq [$db findMaster sg13g2_buf_8]} {
        lappend clock_leaves $net
        continue
    }
    set pin_names [lsort -unique [lmap iterm [net_loads $net] { [$iterm getMTerm] getName }]]
    if {$pin_names eq "RESET_B" && [net_root $net] eq $reset_root} {
        lappend reset_nets $net
    } elseif {$pin_names eq "SCE" && [net_root $net] eq "scan_en"} {
        lappend scan_enable_nets $net
    }
}
puts "ec1: [llength $clock_leaves] register clock leaves, [llength $reset_nets] core reset nets from $reset_root,\
    [llength $scan_enable_nets] scan enable nets"

foreach flop $mask_flops {
    set place [location $flop]
    set clock [nearest_spare_net $clock_leaves $place]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect [nearest_spare_net $reset_nets $place]
    [$flop findITerm SCE] connect [nearest_spare_net $scan_enable_nets $place]
    puts "ec1: [$flop getName] at [lmap value $place { microns $value }] on clock leaf [$clock getName]"
}

# Stitch each flop into a chain between two rising-edge clk_core flops
# Each flop goes into the chain with the fewest flops, the lowest number first, which keeps every chain within one
# flop of the rest.
set chain_file $base_dir/scan_chains.txt
set handle [open $chain_file]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set header [lindex $chain_lines 0]
set chains [dict create]
set flop_counts [dict create]
foreach line [lrange $chain_lines 1 end] {
    dict lappend chains [lindex $line 0] $line
    if {[lindex $line 3] ne "lockup"} {
        dict incr flop_counts [lindex $line 0]
    }
}
foreach flop $mask_flops {
    set chain ""
    foreach candidate [lsort -integer [dict keys $flop_counts]] {
        if {$chain eq "" || [dict get $flop_counts $candidate] < [dict get $flop_counts $chain]} {
            set chain $candidate
        }
    }
    dict incr flop_counts $chain
    set place [location $flop]
    set entries [dict get $chains $chain]
    set best ""
    for {set index 1} {$index < [llength $entries]} {incr index} {
        set before [lindex $entries [expr {$index - 1}]]
        set after [lindex $entries $index]
        if {[lindex $before 3] ne "rise" || [lindex $after 3] ne "rise" ||
            [lindex $before 5] ne "clk_core" || [lindex $after 5] ne "clk_core"} {
            continue
        }
        set before_inst [$block findInst [string map {[ \\[ ] \\]} [lindex $before 2]]]
        set after_inst [$block findInst [string map {[ \\[ ] \\]} [lindex $after 2]]]
        if {$before_inst eq "NULL" || $after_inst eq "NULL"} {
            fail "chain $chain: [lindex $before 2] or [lindex $after 2] is not in the database"
        }
        set added [expr {[distance [location $before_inst] $place] + [distance $place [location $after_inst]] -
            [distance [location $before_inst] [location $after_inst]]}]
        if {$best eq "" || $added < [lindex $best 1]} {
            set best [list $index $added $after_inst]
        }
    }
    lassign $best index added after_inst
    set scan_pin [$after_inst findITerm SCD]
    set scan_net [$scan_pin getNet]
    $scan_pin disconnect
    [$flop findITerm SCD] connect $scan_net
    $scan_pin connect [[$flop findITerm Q] getNet]
    set name [string map {\\[ [ \\] ]} [$flop getName]]
    dict set chains $chain [linsert $entries $index [list $chain 0 $name rise clk_core clk_core]]
    puts "ec1: $name into chain $chain ahead of [$after_inst getName], [microns $added] um of added wire"
}
set handle [open $build_dir/scan_chains.txt w]
puts $handle $header
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach entry [dict get $chains $chain] {
        puts $handle [join [lreplace $entry 1 1 $position] " "]
        incr position
    }
}
close $handle

# Check that no start cell moved, and drop the wires of every net whose pins changed or that a new cell joins
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        set now [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [dict get $start_cells $name]} {
            fail "start cell $name changed: [dict get $start_cells $name] to $now"
        }
    }
}
set changed {}
foreach net [$block getNets] {
    set net_name [$net getName]
    if {![$net isSpecial] && (![info exists pins_before($net_name)] || $pins_before($net_name) ne [net_pins $net])} {
        dict set changed $net_name $net
    }
}
dict for {net_name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metrics: ec1, [dict size $changed] nets to route"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/ec1_congestion.rpt
set route_options [list -output_drc $reports/ec1_drc.rpt -droute_end_iter 64 -verbose 0]
detailed_route {*}$route_options
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas -report_file $reports/ec1_antennas.txt]} {incr antenna_round} {
    puts "ec1: antenna repair, round $antenna_round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $reports/ec1_antennas.txt]
set violations [drt::detailed_route_num_drvs]
puts "metrics: ec1 route violations $violations, antenna nets $antennas"
if {$violations || $antennas} {
    fail "routing left $violations violations and $antennas antenna nets"
}

# Fill the rows again
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_connections

# Write the final database, DEF and netlists
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fillers $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $build_dir/final_powered.v

# Time with extracted parasitics
extract_corners final
report_clock_insertion $reports/final_clock_sinks.txt
report_corner_timing final
report_paths final
foreach corner $repair_corners {
    foreach net_name {kept spot_mask_next} {
        set net [get_nets -quiet ec1_${net_name}_0]
        if {$net eq ""} {
            continue
        }
        foreach path_type {max min} {
            set path [lindex [find_timing_paths -through $net -path_delay $path_type -scenes $corner] 0]
            if {$path ne ""} {
                puts [format "metrics: after, %s, worst %s slack through %s %.3f ns, to %s" $corner $path_type \
                    [get_full_name $net] [expr {1e9 * [$path slack]}] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
report_design_area
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/final.png
