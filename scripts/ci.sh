#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "build/ci/$name.log"
        echo "== $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "build/ci/$name.log"
        echo "== $name: FAIL"
    fi
}

# A check that should fail on the damaged database it is given
step_fails() {
    local name=$1
    shift
    echo "== $name (must fail): $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL (the check passed a damaged database)"
    else
        passed=$((passed + 1))
        grep -m 3 "FAIL" "build/ci/$name.log"
        echo "== $name: PASS"
    fi
}

# Function of both levels on the RTL
step function-slice signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_slice
step function-bank signoff run signoff/dir_bank.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_bank

# Bench from random power-up states
step bench-seeds make bench-seeds BENCH_THREADS="$threads"

# The in-flight table's credit assertion on a spine with one credit too many
step credit-assertion make credit-assertion-damaged BENCH_THREADS="$threads"

# Merge of the slew-indexed timing views, on small models
step view-merge tclsh tests/views/merge_test.tcl

# Bank through global placement, then its constraints and taps
step bank-gp make bank-gp NUM_THREADS="$threads"
step early-bank signoff run signoff/dir_bank.toml --early build/dir_bank/3_gp.odb -j "$threads" --out build/signoff/ci_early_bank

# Top on its synthesized netlist
step slice-synth make slice-synth NUM_THREADS="$threads"
step early-slice signoff run signoff/dir_slice.toml --early build/dir_slice/1_synth.v -j "$threads" --out build/signoff/ci_early_slice

# Hand-off SDC files in plain OpenSTA on the synthesized netlists, and damaged copies refused
step handoff-sdc-read make handoff-sdc-read

# Floorplan and scan targets, and the same check on a damaged copy
step targets-bank make check-targets-bank
step_fails targets-bank-damaged make check-targets-bank-damaged
step_fails targets-bank-chain-damaged make check-targets-bank-chain-damaged

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
