# Beetlehead-LSP flow procedures

source flow/settings.tcl
set_thread_count $thread_count

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc read_kit_lefs {} {
    global tech_lef cell_lef sram_dir sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

proc read_timing_libraries {corner} {
    global kit_dir sram_dir sram_masters cell_corners sram_corners
    read_liberty $kit_dir/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
    }
}

# Read an SDC and stop on any message from the timer, so that a constraint that matches nothing fails the stage.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$status} {
        fail "$sdc: $error"
    }
    if {[regexp {(WARNING|ERROR) STA-\d+} $messages]} {
        fail "$sdc: the timer reported the messages above"
    }
}

# Stop on unconstrained endpoints, unclocked registers, ports without delays, loops and clock faults. Scan pins
# that nothing drives yet are no endpoints: they wait for the chains to be stitched.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set messages [sta::redirect_string_end]
    set faults {}
    set unstitched 0
    set spare_clocks 0
    set section ""
    foreach line [split $messages \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
            set section unconstrained
            continue
        }
        # Spare flops have their clock pins tied (flow/spares.tcl)
        if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?} $line]} {
            set section unclocked
            continue
        }
        if {$section eq "unclocked" && [regexp {^spare_r\d+_c\d+_flop\d*/CLK$} [string trim $line]]} {
            incr spare_clocks
            continue
        }
        if {[regexp {^Warning:} $line]} {
            set section other
            lappend faults $line
            continue
        }
        set pin [sta::find_pin [string trim $line]]
        if {$section eq "unconstrained" && $pin ne "NULL" && [$pin net] eq "NULL" &&
            [regexp {/(SCD|SCE)$} [string trim $line]]} {
            incr unstitched
            continue
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 200] \n]
        fail "check_setup is not clean ([llength $faults] lines)"
    }
    puts "check_setup: clean, $unstitched unstitched scan pins and $spare_clocks tied spare flop clock pins left out"
}

proc set_estimated_rc {} {
    global signal_rc clock_rc
    set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
    set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [lindex $clock_rc 1]
}

proc check_supply_connections {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not connected"
    }
    puts "supplies: every pin connected"
}

# Remove the strings of rebuffer cells that setup repair leaves
# With buffering among its moves, repair_timing puts a drive-1 buffer in front of a side load again on every pass
# over the same driver, and each pass charges the side path about 0.1 ns that it does not weigh. The clock tree step
# therefore runs the buffering pass once, removes its strings by name and repairs again without buffering, and the
# later stages repair without buffering. remove_buffers with an empty or unmatched list removes every buffer, the
# clock trees too.
proc remove_buffer_strings {} {
    set block [ord::get_db_block]
    set rebuffers [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set rebuffers [$inst getName] $inst
        }
    }
    set names {}
    dict for {name inst} $rebuffers {
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        set feeds_string [expr {[llength $loads] == 1 && [dict exists $rebuffers [lindex $loads 0]]}]
        set fed_by_string [expr {[dict exists $rebuffers $driver]}]
        if {$feeds_string || $fed_by_string} {
            lappend names $name
        }
    }
    puts "metrics: [dict size $rebuffers] rebuffer cells, [llength $names] of them in strings"
    if {![llength $names]} {
        return
    }
    set buffers_before 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr buffers_before
        }
    }
    if {[llength [get_cells $names]] != [llength $names]} {
        fail "the list of rebuffer strings does not match its cells"
    }
    remove_buffers {*}$names
    set buffers_after 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr buffers_after
        }
    }
    if {$buffers_before - $buffers_after != [llength $names]} {
        fail "remove_buffers took [expr {$buffers_before - $buffers_after}] buffers for [llength $names] names"
    }
    puts "metrics: removed [llength $names] buffers in rebuffer strings"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# The one macro inside a wrapper instance
proc find_macro {wrapper} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters && [string match "${wrapper}\[./\]u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one macro inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_box {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Pin regions follow the placed macros: encoder west of the delay pair, results level with the result channel.
proc constrain_pins {} {
    global adc_pins_fraction enc_pins_span_um apb_pins_band scan_pins_band halo_other macro_column
    set core [ord::get_db_core]
    set llx [microns [$core xMin]]
    set lly [microns [$core yMin]]
    set width [expr {[microns [$core xMax]] - $llx}]
    set height [expr {[microns [$core yMax]] - $lly}]
    foreach {name role pair} $macro_column {
        set boxes($pair,$role) [macro_box $name]
    }

    set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] -region bottom:$llx-[expr {$llx + 20}]
    set_io_pin_constraint -pin_names [get_ports adc_*] \
        -region bottom:[expr {$llx + 24}]-[expr {$llx + $adc_pins_fraction * $width}]

    set enc_end [expr {[lindex $boxes(delay,upper) 0] - $halo_other}]
    set_io_pin_constraint -pin_names [get_ports enc_*] -region top:[expr {$enc_end - $enc_pins_span_um}]-$enc_end

    set_io_pin_constraint -pin_names [get_ports res_*] \
        -region right:[lindex $boxes(result,lower) 3]-[lindex $boxes(result,upper) 1]

    lassign [lmap share $apb_pins_band { expr {$lly + $share * $height} }] apb_low apb_high
    set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] -region left:$apb_low-$apb_high
    lassign [lmap share $scan_pins_band { expr {$lly + $share * $height} }] scan_low scan_high
    set_io_pin_constraint -pin_names [get_ports scan_*] -region left:$scan_low-$scan_high
}

# Count the macros that overlap another, lie off the grid or leave the core
proc check_macros {} {
    set block [ord::get_db_block]
    set core [ord::get_db_core]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            puts "$name: not placed"
            incr faults
            continue
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "$name: off the manufacturing grid"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            puts "$name: off the placement grid"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "$name: outside the core"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "$name: overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {!$faults} {
        puts "macros: [llength $macros] placed legally"
    }
    return $faults
}
