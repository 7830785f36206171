# Layout with the spare group nearest the core's north-east corner removed, its tie nets with it

set source_db [expr {[info exists ::env(CHECK_SPARE_DB)] ? $::env(CHECK_SPARE_DB) : "build/s150/flow/final.odb"}]
set output_db build/checks/test/spare_missing.odb
read_db $source_db
set block [ord::get_db_block]
set core [ord::get_db_core]

# Find the group whose first cell is nearest the corner
set best ""
set best_distance ""
foreach inst [$block getInsts] {
    if {[regexp {^(spare_r\d+_c\d+)_flop$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs([$core xMax] - $x) + abs([$core yMax] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    puts "check_spare_missing: $source_db has no spare group"
    exit 1
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${best}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match ${best}_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "check_spare_missing: removed $removed cells of $best"
file mkdir [file dirname $output_db]
write_db $output_db
