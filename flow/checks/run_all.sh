#!/usr/bin/env bash
# Project sign-off scripts on the final layout

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${CHECK_DB:-build/flow/final.odb}
start_database=${CHECK_START_DB:-build/flow/floorplan.odb}
gds=${CHECK_GDS:-build/flow/final.gds}
chains=${CHECK_CHAINS:-build/flow/scan_chains.txt}
design=${CHECK_DESIGN:-design.json}
out=${CHECK_OUT:-build/checks}
python=${PYTHON_EXE:-python3}
openroad=(openroad -no_init -no_splash -threads 4 -exit)
logs=$out/logs
mkdir -p "$logs"
level=${CHECK_LEVEL:-beetlehead_lsp}
pending=${CHECK_PENDING:-signoff/pending}
passed=0
failed=0
not_measured=0
failures=()
unmeasured=()
listed=()
stale=()

# The pending list's row for a script on this level (key scripts/LEVEL/SCRIPT), or nothing
pending_row() {
    awk -v key="scripts/$level/$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending" 2>/dev/null
}

# Run one script with a time limit and count it
check() {
    local name=$1
    shift
    echo "checks: $name: $*"
    timeout 3600 "$@" 2>&1 | tee "$logs/$name.log"
    local status=${PIPESTATUS[0]}
    local reason
    reason=$(pending_row "$name")
    if [[ $status -eq 0 ]] && grep -q "^$name: PASS" "$logs/$name.log"; then
        passed=$((passed + 1))
        # A row under which nothing fails must go
        if [[ -n $reason ]]; then
            failed=$((failed + 1))
            failures+=("$name")
            stale+=("$name")
        fi
    elif [[ $status -eq 0 ]] && grep -q "^$name: NOT MEASURED " "$logs/$name.log"; then
        # A script that finds nothing to judge on this level says why; it is neither passed nor failed
        not_measured=$((not_measured + 1))
        unmeasured+=("$name ($(grep -m1 "^$name: NOT MEASURED " "$logs/$name.log" | sed "s/^$name: NOT MEASURED //"))")
    else
        # A measured miss fails, whether the pending list names it or not: the list's row (key
        # scripts/LEVEL/SCRIPT) keeps its figure and cause, and the summary shows it apart. A crash, a time-out or a
        # missing result fails the same way.
        [[ $status -eq 124 ]] && echo "checks: $name: timed out"
        failed=$((failed + 1))
        failures+=("$name")
        if [[ -n $reason ]]; then
            listed+=("$name ($reason)")
        fi
    fi
}

check scan_shift python3 flow/checks/scan_shift.py --odb "$database" --chains "$chains" --work "$out/scan_shift"
check xprop_rtl python3 flow/checks/xprop_rtl.py --design "$design" --work "$out/xprop_rtl"
check clock_tree env CHECK_DB="$database" CHECK_WORK="$out/clock_tree" "${openroad[@]}" flow/checks/clock_tree.tcl
check utilization env CHECK_START_DB="$start_database" CHECK_DB="$database" "${openroad[@]}" flow/checks/utilization.tcl
check tm2_spacing "$python" flow/checks/tm2_spacing.py --gds "$gds" --report "$out/tm2_spacing/tm2_spacing.lyrdb"
check clock_slew env CHECK_DB="$database" CHECK_WORK="$out/clock_slew" "${openroad[@]}" flow/checks/clock_slew.tcl
check kit_timing python3 flow/checks/kit_timing.py --timing "${CHECK_TIMING:-build/flow/timing}/kit"
check correlation python3 flow/checks/correlation.py --flow "${CHECK_TIMING:-build/flow/timing}/platform" \
    --signoff "${CHECK_SIGNOFF:-build/signoff/beetlehead_lsp/timing}" --out "$out/correlation.rst"

check spare_reach env CHECK_DB="$database" "${openroad[@]}" flow/checks/spare_reach.tcl

for entry in "${unmeasured[@]}"; do
    echo "checks: not measured: $entry"
done
for entry in "${listed[@]}"; do
    echo "checks: failed, listed in $pending: $entry"
done
for entry in "${stale[@]}"; do
    echo "checks: failed: $entry passed, but $pending still lists it; a row under which nothing fails must go"
done
if ((failed > 0)); then
    echo "checks: failed: ${failures[*]}"
fi
echo "${passed} passed, ${not_measured} not measured, ${failed} failed (${#listed[@]} of them listed in $pending)"
((failed == 0))
