# Floorplan with the upper third of its core cut away

set source_db [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/floorplan.odb"}]
set output_db build/checks/test/utilization_core.odb
read_db $source_db
set block [ord::get_db_block]
set core [ord::get_db_core]
set cut [expr {int([$core yMax] - [$core dy] / 3)}]

# Remove the rows above the cut and shrink the core to match, so that the same cells sit on a smaller core
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
puts "core: removed $removed rows above [ord::dbu_to_microns $cut] um"

file mkdir [file dirname $output_db]
write_db $output_db
