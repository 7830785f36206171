# Clock detour in front of one register

set source_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set output_db build/checks/test/clock_detour.odb
read_db $source_db
set block [ord::get_db_block]

# Pick the first scan flop by name
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flop [lindex [lsort -index 0 $flops] 0 1]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
puts "detour: [$flop getName] on [$net getName]"

# Put 16 weak buffers in series ahead of its clock pin, about 1.5 ns at the slow corner
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 16} {incr index} {
    set buffer [odb::dbInst_create $block $master detour_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block detour_net_$index]
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net

file mkdir [file dirname $output_db]
write_db $output_db
