# Beetlehead-LSP final timing of one mode at one corner with one cell Liberty revision, alone in its session

# Each mode and corner is timed in a session of its own, with that corner's Liberty and extracted parasitics only,
# as sign-off times them: with several corners loaded, clock arrivals and views mix the corners. REVISION is kit
# (the kit's own cell Liberty, which the stages optimize against) or platform (the flow platform's copy, which
# sign-off times with). Writes the corner's figures and each endpoint's worst setup and hold slack to
# build/flow/timing/REVISION/MODE_CORNER.tsv:
#   figure  NAME  VALUE
#   max|min  CHECK  SLACK_NS  ENDPOINT  STARTPOINT
# CHECK is setup, latch_setup, recovery, hold, removal or another check role of the timer.

source flow/backend.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set revision $::env(REVISION)
if {$revision ni $liberty_revisions} {
    fail "report_endpoints: REVISION is '$revision', not one of $liberty_revisions"
}
set timing_dir $build_dir/timing/$revision
file mkdir $timing_dir
set spef $build_dir/final_$corner.spef
set mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
foreach file [list $build_dir/final.odb $spef $mode_sdc] {
    if {![file readable $file]} {
        fail "report_endpoints: $file is missing"
    }
}

read_liberty [cell_liberty $revision $corner]
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints $mode_sdc
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

set out [open $timing_dir/${mode}_$corner.tsv.part w]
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
        fail "report_endpoints: no $side path in $mode at $corner with the $revision Liberty"
    }
    puts "report_endpoints: $revision $mode $corner: $count $side endpoints"
}
dict for {key value} $worst {
    puts $out [join [list figure worst_$key [format %.6f $value]] \t]
    puts [format "metrics: final %s %s %s, worst %s %.3f ns" $revision $mode $corner $key $value]
}
close $out
file rename -force $timing_dir/${mode}_$corner.tsv.part $timing_dir/${mode}_$corner.tsv
