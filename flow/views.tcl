# Beetlehead-LSP hand-off views

source flow/backend.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set top beetlehead_lsp

# Write the abstract
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    puts "views: wrote $views_dir/$top.lef"
    exit
}

# Write the constraints of one mode as the timer reads them
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_timing_libraries slow
    read_db $build_dir/final.odb
    # Read the slow parasitics ahead of the constraints, so that the reference pin of the port delays is picked from
    # the extracted clock arrivals. Without them the pick can lie tens of picoseconds from the mean.
    read_spef $build_dir/final_slow.spef
    set ::clock_tree_built 1
    read_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
    write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
    puts "views: wrote $views_dir/${top}_$mode.sdc"
    exit
}

# Write the timing model of one corner, alone in this session
# With several corners loaded, a view takes the slow corner's clock-to-output, which hides hold at the top.
if {$view eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    read_timing_libraries $corner
    read_db $build_dir/final.odb
    read_spef $build_dir/final_$corner.spef
    set ::clock_tree_built 1

    # Leave the port drivers out of the model
    # write_timing_model counts an input's driving cell into every arc, which the top level adds again.
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {}
    read_constraints $func_sdc
    set_case_analysis 0 [get_ports scan_en]

    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
    puts "views: wrote $views_dir/${top}_$corner.lib"
    exit
}

fail "unknown view $view"
