# Beetlehead-LSP clock tree check

source flow/backend.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final_slow.spef"}]
foreach file [list $database $parasitics] {
    if {![file readable $file]} {
        fail "check_clock: $file is missing or unreadable"
    }
}
puts "check_clock: reading $database and $parasitics"
read_timing_libraries slow
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_functional_constraints

# Every sink hangs on a built tree
set untreed 0
foreach clock {clk_core pclk} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            puts "check_clock: [[$iterm getInst] getName] takes $clock straight from the port"
            incr untreed
        }
    }
}

# Insertion delay and skew at the slow corner
set met [report_clock_insertion $build_dir/reports/check_clock_sinks.txt]
if {$untreed || !$met} {
    fail "check_clock: the clock trees miss their targets ($untreed sinks off the tree)"
}
puts "check_clock: PASS $database"
