#!/usr/bin/env bash
# Full build of both levels to GDS, the sign-off command at each level and
# the project's own checks on the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
jobs=${SIGNOFF_JOBS:-4}
passed=0
failed=0
failures=()
mkdir -p build/signoff_logs

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "build/signoff_logs/$name.log"
        echo "== $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 "build/signoff_logs/$name.log"
        echo "== $name: FAIL"
    fi
}

# A step that runs beside the others, and its verdict once it has ended
background() {
    local name=$1
    shift
    echo "== $name (beside the others): $*"
    rm -f "build/signoff_logs/$name.status"
    ( "$@" > "build/signoff_logs/$name.log" 2>&1
      echo $? > "build/signoff_logs/$name.status" ) &
    eval "pid_${name//-/_}=$!"
}

collect() {
    local name=$1
    local pid_name="pid_${name//-/_}"
    wait "${!pid_name}"
    if [ "$(cat "build/signoff_logs/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        tail -n 3 "build/signoff_logs/$name.log"
        echo "== $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 "build/signoff_logs/$name.log"
        echo "== $name: FAIL"
    fi
}

# The bank to GDS, then its sign-off beside the top's build. The top's levels
# check reads the bank's run, so the top's sign-offs wait for it.
step build-bank make bank-final bank-views NUM_THREADS="$threads"
background signoff-bank signoff run signoff/dir_bank.toml --record -j "$jobs"
step build make handoff NUM_THREADS="$threads"
collect signoff-bank

# The top's sign-off beside the own checks
background signoff-slice signoff run signoff/dir_slice.toml --record -j "$jobs"

# Own checks on the final netlists and parasitics of both levels
final="BANK_NETLIST=$PWD/build/dir_bank/6_final.v SLICE_NETLIST=$PWD/build/dir_slice/6_final.v"
spef="BANK_SPEF=$PWD/build/dir_bank/views/dir_bank_CORNER.spef SLICE_SPEF=$PWD/build/dir_slice/views/dir_slice_CORNER.spef"
step scan-flush-bank make scan-flush-bank $final
step scan-flush-slice make scan-flush-slice $final
step reset-xcheck-bank make reset-xcheck-bank $final
step reset-xcheck-slice make reset-xcheck-slice $final
step flat-timing make flat-timing $final $spef CHECKS_CLOCKS=propagated CHECKS_PARASITICS=extracted
step clock-slew make clock-slew $final $spef
step memory-paths make memory-paths $final $spef
step bist-netlist make bist-netlist $final
step targets-bank-placed make check-targets-bank
step targets-slice-placed make check-targets-slice
step targets-bank make check-targets-bank-final
step targets-slice make check-targets-slice-final
step handoff-sdc make handoff-sdc-check
collect signoff-slice

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "signoff: failed steps: ${failures[*]}"
    exit 1
fi
