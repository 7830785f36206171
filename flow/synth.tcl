# Beetlehead-LSP synthesis

yosys -import
source flow/settings.tcl

# Read the file list
set design [exec python3 -c {import json, sys; d = json.load(open(sys.argv[1])); print(d["top"]); print(" ".join(d["files"]))} $design_json]
set top [lindex [split $design \n] 0]
set files [lindex [split $design \n] 1]
set liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
puts "synth: top $top, [llength $files] files from $design_json"

# Load kit cells and macros as black boxes
read_liberty -lib $liberty
foreach master $sram_masters {
    read_liberty -lib $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Elaborate
read_slang {*}$files --top $top --threads $thread_count
hierarchy -check -top $top

# Drop the assertions, which only the simulator and the proofs read
chformal -remove

# Map the unpacked arrays to flip-flops word by word
# Map them before opt_mem_widen can join the words into one wide word, so that each flip-flop keeps its
# element's name (request_job[1][18], not request_job[0][44]).
memory_collect
memory_map

# Synthesize flat, without the quick mapping
# Every opt runs with -keepdc, which stops opt_merge from merging flip-flops with the same inputs. A merged
# register loses its name, and the rtl sign-off check then can't pair the registers that it feeds.
yosys proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
opt -fast -full -keepdc
techmap -map +/techmap.v -map +/choices/$adder_architecture.v
opt -fast -keepdc

# Drop the flip-flops with a constant input, which -keepdc keeps
opt_dff
opt -fast -keepdc
opt_clean -purge

# Name each register after its output
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic to the restricted slow library
dfflibmap -liberty $liberty
opt
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle
# Map the binding datapaths alone, each against its own least delay
# ABC maps for the least delay of the netlist that it is given and then recovers area on every path up to that delay.
# Mapped in one piece, the netlist's longest path (4.8 ns at the slow corner in ABC's model, which has no wires) set
# the target for every path, and the datapaths whose registers bind after placement got their hand-built prefix adders
# back as carry chains over 25 cells deep. The accumulator loop read 5.6 ns in the mapped netlist with the kit's cell
# Liberty, and release 1.1's layout missed setup by 0.101 ns on it. Mapped alone, a group's own longest path sets the
# target, and the trees stay. A group is the input cone of its registers' D pins, back to registers and to logic
# already mapped, and ABC's mapper may relax the group's least delay by the given ratio to recover area. In the mapped
# netlist, with the kit's cell Liberty at the slow corner and ideal clocks, the worst slack into the loop went from
# 1.37 to 3.43 ns, into the calibrator from 1.63 to 2.09 ns and into the divider from 1.76 to 2.79 ns, for 15,500 um2
# more cells (0.8 points of starting utilization).
# A group's delay target is abc_delay_ps. With abc_group_delay_ps set to 0 (the speed grade), the mapper takes the
# group's own least delay, relaxed by the group's ratio, as its target: ABC relaxes a group only up to a target that
# is given, so a group whose least delay lies well under abc_delay_ps recovers area up to it, and its adders become
# carry chains again.
set group_delay [expr {[info exists abc_group_delay_ps] ? $abc_group_delay_ps : $abc_delay_ps}]
set group_target [expr {$group_delay > 0 ? ",-D,$group_delay" : ""}]
foreach {name registers relaxation} $abc_groups {
    select -set group {*}$registers %ci1:+\[D\] %cie*
    select -assert-min 100 @group
    tee -q -o $build_dir/synth_group_$name.txt stat @group
    abc -script "+strash;&get,-n;&dch,-f;&nf$group_target,-R,$relaxation;&put;buffer;upsize$group_target;dnsize$group_target;stime,-p" \
        -liberty $liberty -constr $constraints @group
    select -clear
}

# Map the rest with ABC's mapping script without dc2, which rewrites the hand-built prefix adders into near-ripple
# chains.
set delay "-D,$abc_delay_ps"
abc -script "+strash;&get,-n;&dch,-f;&nf,$delay;&put;buffer;upsize,$delay;dnsize,$delay;stime,-p" \
    -liberty $liberty -constr $constraints
opt_clean -purge

# Tie constants and buffer plain assignments
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$assign_buffer
opt_clean -purge
check -assert -noinit

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Report cells with and without buffers
set stat_libraries [list -liberty $liberty]
foreach master $sram_masters {
    lappend stat_libraries -liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_libraries
tee -q -o $build_dir/synth_stat.txt stat {*}$stat_libraries
set stat [read [open $build_dir/synth_stat.json]]
regexp {"design":.*?"num_cells_by_type":\s*\{([^\}]*)\}} $stat -> by_type
regexp {"design":.*?"area":\s*([0-9.]+),} $stat -> area
set total 0
set buffers 0
set ties 0
set flops 0
foreach {cell count} [regsub -all {[",:]} $by_type " "] {
    incr total $count
    if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
    if {[string match sg13g2_tie* $cell]} { incr ties $count }
    if {[regexp {^sg13g2_s?df} $cell]} { incr flops $count }
}
set report [open $build_dir/synth_cells.txt w]
foreach {label value} [list \
    "cells" $total \
    "buffers" $buffers \
    "ties" $ties \
    "cells without buffers and ties" [expr {$total - $buffers - $ties}] \
    "flip-flops" $flops \
    "area um2 (cells and macros)" $area] {
    puts $report [format "%-34s %s" $label $value]
    puts [format "synth: %-34s %s" $label $value]
}
close $report
