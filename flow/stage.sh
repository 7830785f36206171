#!/usr/bin/env bash
# Run a flow stage when the content of its inputs changes

set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

stamps=${FLOW_DIR:-build/flow}/stamps
logs=${FLOW_DIR:-build/flow}/logs
mkdir -p "$stamps" "$logs"

for input in "${inputs[@]}"; do
    if [[ ! -r $input ]]; then
        echo "$name: missing input $input" >&2
        exit 1
    fi
done

# Hash the command and every input's content
digest=$( { printf '%s\n' "$*"; for input in "${inputs[@]}"; do printf '%s ' "$input"; sha256sum < "$input"; done; } \
    | sha256sum | cut -d' ' -f1)

if [[ -e $output && -f $stamps/$name && $(cat "$stamps/$name") == "$digest" ]]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamps/$name"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
    tail -n 40 "$logs/$name.log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $logs/$name.log" >&2
    exit 1
fi
grep -E '^(synth|floorplan|scan|macros|supply|check_setup|metrics|check_cells|check_floorplan): ' "$logs/$name.log" || true
echo "$digest" > "$stamps/$name"
echo "$name: done in $(( $(date +%s) - start )) s"
