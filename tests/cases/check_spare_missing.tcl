# Layout with the spare groups within 300 um of the core's north-east corner removed, their tie nets with them

set source_db [expr {[info exists ::env(CHECK_SPARE_DB)] ? $::env(CHECK_SPARE_DB) : "build/s150/flow/final.odb"}]
set output_db build/checks/test/spare_missing.odb
read_db $source_db
set block [ord::get_db_block]
set core [ord::get_db_core]

# Find the groups whose flop lies within 300 um of the corner
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_r\d+_c\d+)_flop$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        if {abs([$core xMax] - $x) + abs([$core yMax] - $y) < [ord::microns_to_dbu 300]} {
            lappend groups $group
        }
    }
}
if {![llength $groups]} {
    puts "check_spare_missing: $source_db has no spare group near the north-east corner"
    exit 1
}
set cells {}
set nets {}
foreach best $groups {
    lappend cells {*}[lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${best}_*]
    lappend nets {*}[lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] ${best}_*]
}
foreach name $nets {
    [$block findNet $name] setDoNotTouch 0
}
foreach name $cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    odb::dbInst_destroy $inst
}
foreach name $nets {
    odb::dbNet_destroy [$block findNet $name]
}
set removed [llength $cells]
puts "check_spare_missing: removed $removed cells of [llength $groups] groups: $groups"
file mkdir [file dirname $output_db]
write_db $output_db
