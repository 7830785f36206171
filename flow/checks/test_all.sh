#!/usr/bin/env bash
# Sign-off scripts against their bad inputs

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${CHECK_DB:-build/flow/final.odb}
python=${PYTHON_EXE:-python3}
openroad=(openroad -no_init -no_splash -threads 4 -exit)
scratch=build/checks/test
mkdir -p "$scratch"
failures=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    echo "test-checks: $name"
    local output status
    output=$(timeout 3600 "$@" 2>&1)
    status=$?
    if [[ $status -ne 0 ]] && grep -Eq "$pattern" <<< "$output"; then
        grep -E "$pattern" <<< "$output" | head -n 5 | sed 's/^/    /'
        echo "test-checks: PASS $name failed as it should"
    else
        tail -n 20 <<< "$output"
        echo "test-checks: FAIL $name (exit $status, no line matching '$pattern')"
        failures=$((failures + 1))
    fi
}

# Write a broken copy of a database
prepare() {
    local script=$1
    shift
    if ! env "$@" "${openroad[@]}" "$script" > "$scratch/$(basename "$script" .tcl).log" 2>&1; then
        tail -n 20 "$scratch/$(basename "$script" .tcl).log"
        echo "test-checks: FAIL could not run $script"
        failures=$((failures + 1))
        return 1
    fi
}

# Shift through a chain with a bypassed flop
expect_failure "scan chain shorter than its list" "chain 5: 2 flops, pattern out after 1 cycles" \
    python3 flow/checks/scan_shift.py --netlist tests/cases/check_scan_bypass.v \
    --chains tests/cases/check_scan_chains.txt --work $scratch/scan_shift

# Leave out of the chains a spare flop that is clocked
expect_failure "spare flop on a clock" "spare flop spare_r00_c00_flop: CLK not on a tie-low net" \
    python3 flow/checks/scan_shift.py --netlist tests/cases/check_scan_spare.v \
    --chains tests/cases/check_scan_chains.txt --work $scratch/scan_shift_spare

# Simulate a top whose result valid has no reset
expect_failure "unknown control output" "control output was X or Z after reset" \
    python3 flow/checks/xprop_rtl.py --files tests/cases/check_xprop_unreset.sv --work $scratch/xprop_rtl

# Time a tree with a detour in front of one register
# Placement estimates are enough here, since the detour's own wires are not routed.
if prepare tests/cases/check_clock_detour.tcl CHECK_DB="$database"; then
    expect_failure "clock skew over the limit" "slow: over the limits, .* skew [0-9.]+ ns" \
        env CHECK_DB=$scratch/clock_detour.odb CHECK_PARASITICS=placement CHECK_WORK=$scratch/clock_tree \
        "${openroad[@]}" flow/checks/clock_tree.tcl
fi

# Measure a floorplan whose core is a third too small
if prepare tests/cases/check_utilization_core.tcl; then
    expect_failure "start utilization off target" "start utilization .* is not within" \
        env CHECK_START_DB=$scratch/utilization_core.odb CHECK_DB=$scratch/utilization_core.odb \
        "${openroad[@]}" flow/checks/utilization.tcl
fi

# Check two TopMetal2 lines too close beside a wide strap
expect_failure "TopMetal2 lines too close" "1 places where TopMetal2 lines are closer" \
    "$python" flow/checks/tm2_spacing.py --def tests/cases/check_tm2_close.def \
    --lef "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    --report $scratch/tm2_spacing/tm2_spacing.lyrdb

# Measure clock-path slew against a limit that no tree meets
expect_failure "clock-path slew over its limit" "check_clock_slew slow: over the limit at" \
    env CHECK_DB="$database" CHECK_PARASITICS=placement CHECK_WORK=$scratch/clock_slew \
    CHECK_SDC="tests/cases/check_clock_slew.sdc constraints/shift.sdc" "${openroad[@]}" flow/checks/clock_slew.tcl

# Measure spare reach on the speed grade's layout with the groups near the north-east corner removed
if prepare tests/cases/check_spare_missing.tcl CHECK_SPARE_DB="${CHECK_SPARE_DB:-build/s150/flow/final.odb}"; then
    expect_failure "spare group missing" "placed standard cells are farther than the limit from every spare group" \
        env CHECK_DB=$scratch/spare_missing.odb CHECK_SPARE_PITCH=140 "${openroad[@]}" flow/checks/spare_reach.tcl
fi

# Compare a flow timing with sign-off's where one endpoint reads 30 ps apart, at every mode and corner
correlation=$scratch/correlation
rm -rf "$correlation"
for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        mkdir -p "$correlation/signoff/$mode/$corner" "$correlation/flow"
        cp tests/cases/check_correlation_signoff.tsv "$correlation/signoff/$mode/$corner/sta.tsv"
        cp tests/cases/check_correlation_flow.tsv "$correlation/flow/${mode}_${corner%%_*}.tsv"
    done
done
expect_failure "flow timing 30 ps from sign-off's" "func slow: worst register setup: flow 0.112 ns, sign-off 0.100 ns|setup at u_demodulator.g_word\[4\].word_b\[36\].*flow 0.130 ns, sign-off 0.100 ns" \
    python3 flow/checks/correlation.py --flow "$correlation/flow" --signoff "$correlation/signoff" \
    --out "$correlation/correlation.rst"

# Read a kit timing whose func slow file has one register 12 ps short of setup
kit_timing=$scratch/kit_timing
rm -rf "$kit_timing"
mkdir -p "$kit_timing"
for mode in func shift; do
    for corner in slow typ fast; do
        cp tests/cases/check_kit_timing_met.tsv "$kit_timing/${mode}_$corner.tsv"
    done
done
cp tests/cases/check_kit_timing_setup.tsv "$kit_timing/func_slow.tsv"
expect_failure "setup missed with the kit's cell Liberty" "func slow: setup -0.012 ns" \
    python3 flow/checks/kit_timing.py --timing "$kit_timing"

if [[ $failures -ne 0 ]]; then
    echo "test-checks: $failures checks did not fail on their bad input"
    exit 1
fi
echo "test-checks: every check failed on its bad input"
