# Beetlehead-LSP timing of one mode

source flow/backend.tcl

set mode $::env(MODE)
read_corner_libraries
read_db $build_dir/final.odb
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
report_corner_timing final_$mode
report_paths final_$mode
