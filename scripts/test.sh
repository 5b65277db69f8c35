#!/bin/bash
# continuous-integration checks: each step runs, a failure is counted, and the summary closes the log
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
export THREADS
out=build/test
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s)"
    fi
    tail -n 25 "$out/$name.log"
}

# function: lock, design files, bench runs and mutants
function_checks=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
step quad_function signoff run signoff/praia_quad.toml --only "$function_checks" --out "$out/quad_function"
step ll_function signoff run signoff/praia_ll.toml --only "$function_checks" --out "$out/ll_function"

# partition flow through global placement, with its own checks
step quad_place make -f flow/flow.mk LEVEL=praia_quad place
step quad_floorplan make -f flow/flow.mk LEVEL=praia_quad check_floorplan
step quad_equiv make -f tools/equiv.mk LEVEL=praia_quad NETLIST=build/praia_quad/6_detail_place.odb SCAN=1 equiv

# own checks: scan shift through every chain, and no unknown control output after reset
step quad_scan_shift make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=build/praia_quad/6_detail_place.odb
step ll_xprop make -f tools/checks.mk xprop LEVEL=praia_ll

# constraints and taps of every level
step quad_early signoff run signoff/praia_quad.toml --early build/praia_quad/6_detail_place.def --out "$out/quad_early"
step ll_synth make -f flow/flow.mk LEVEL=praia_ll synth
step ll_early signoff run signoff/praia_ll.toml --early build/praia_ll/synth/praia_ll.v --out "$out/ll_early"

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
