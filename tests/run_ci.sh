#!/bin/bash
# Beetlehead-LSP continuous integration
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: ${name}: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name}: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name}: FAIL"
    fi
}

# Check the reference model
step model python3 -m pytest -q tests/test_model.py

# Check the bench, coverage and mutants on the RTL
step function signoff run signoff/beetlehead_lsp.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci-function

# Run the flow through placement with its own checks
step flow make ci-flow

# Show each flow check failing on its bad input
step flow-checks make test-flow

# Hold the placed design's constraints to the limits
step early signoff run signoff/beetlehead_lsp.toml --early build/flow/place.odb --out build/signoff/ci-early

# Apply engineering change 1 to a copy, and check its bench, coverage and mutants on the patched RTL
step ec1-function bash -c 'make ec1-copy && signoff run signoff/beetlehead_lsp_eco1.toml \
    --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-ec1-function'

# Hold the change's synthesized netlist to the constraints
step ec1-early bash -c 'make ec1-synth && signoff run signoff/beetlehead_lsp_eco1.toml --early build/ec1/flow/synth.v \
    --out build/signoff/ci-ec1-early'

# Make the speed grade's copy, and check its bench, coverage and mutants on the speed grade's RTL
step s150-function bash -c 'make s150-copy && signoff run signoff/beetlehead_lsp_150.toml \
    --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-s150-function'

# Prove the speed grade's register copies, and show the proof failing on a bad copy
step s150-proofs make s150-proofs test-s150-proofs

# Hold the speed grade's synthesized netlist to its constraints
step s150-early bash -c 'make s150-synth && signoff run signoff/beetlehead_lsp_150.toml --early build/s150/flow/synth.v \
    --out build/signoff/ci-s150-early'

if ((failed > 0)); then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
