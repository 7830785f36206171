# Beetlehead-LSP final timing of one mode at one corner, alone in its session

# Each mode and corner is timed in a session of its own, with that corner's Liberty and extracted parasitics only,
# as sign-off times them: with several corners loaded, clock arrivals and views mix the corners. Writes the
# corner's figures and each endpoint's worst setup and hold slack to build/flow/timing/MODE_CORNER.tsv:
#   figure  NAME  VALUE
#   max|min  CHECK  SLACK_NS  ENDPOINT  STARTPOINT
# CHECK is setup, latch_setup, recovery, hold, removal or another check role of the timer.

source flow/backend.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set timing_dir $build_dir/timing
file mkdir $timing_dir
set spef $build_dir/final_$corner.spef
foreach file [list $build_dir/final.odb $spef constraints/$mode.sdc] {
    if {![file readable $file]} {
        fail "report_endpoints: $file is missing"
    }
}

# CELL_LIBERTY names another cell Liberty for a reading beside the flow's; its file then ends in that Liberty's name.
if {[info exists ::env(CELL_LIBERTY)]} {
    set liberty $::env(CELL_LIBERTY)
    set tag _[file rootname [file tail $liberty]]
    read_liberty $liberty
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
    }
} else {
    set tag ""
    read_timing_libraries $corner
}
read_db $build_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

set out [open $timing_dir/${mode}_$corner$tag.tsv.part w]
set worst [dict create]
foreach side {max min} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -sort_by_slack] {
        set slack [expr {1e9 * [$path_end slack]}]
        set role [string map {{ } _} [$path_end check_role]]
        set endpoint [get_full_name [$path_end pin]]
        set startpoint [get_full_name [get_property $path_end startpoint]]
        puts $out [join [list $side $role [format %.6f $slack] $endpoint $startpoint] \t]
        foreach key [list ${side} ${side}_$role] {
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
        incr count
    }
    if {$count == 0} {
        fail "report_endpoints: no $side path in $mode at $corner"
    }
    puts "report_endpoints: $mode $corner: $count $side endpoints"
}
dict for {key value} $worst {
    puts $out [join [list figure worst_$key [format %.6f $value]] \t]
    puts [format "metrics: final %s %s%s, worst %s %.3f ns" $mode $corner $tag $key $value]
}
close $out
file rename -force $timing_dir/${mode}_$corner$tag.tsv.part $timing_dir/${mode}_$corner$tag.tsv
