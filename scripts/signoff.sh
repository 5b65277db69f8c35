#!/bin/bash
# both frozen levels to GDS and the functional ECO on each, the whole sign-off of each ECO configuration with the
# partition first, then the project's own checks on the ECO's layouts and the bench over five seeds; one line a
# level or check, and a non-zero exit when a verdict is FAIL or a check fails
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
logs=build/signoff/logs
mkdir -p "$logs"
failed=0
summary=()

verdict() {
    local line
    line=$(printf '%-22s %-5s %s' "$1" "$2" "$3")
    summary+=("$line")
    echo "$line"
    [ "$2" != FAIL ] || failed=$((failed + 1))
}

finish() {
    echo
    echo "sign-off summary, commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . 2>/dev/null || echo ', with local changes')"
    printf '%s\n' "${summary[@]}"
    echo "$failed failed"
    [ $failed -eq 0 ]
    exit $?
}

# an own check passes on exit 0 alone
check() {
    local name=$1
    shift
    local started=$SECONDS
    local status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
        verdict "$name" PASS "$((SECONDS - started)) s, $logs/$name.log"
    else
        verdict "$name" FAIL "exit $status after $((SECONDS - started)) s, $logs/$name.log"
    fi
}

# a check that must fail: it passes on a non-zero exit with the expected line in its log, so that a crash or a
# run that ends early does not count
check_fails() {
    local name=$1 line=$2
    shift 2
    local started=$SECONDS
    local status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    if [ $status -ne 0 ] && grep -qF -- "$line" "$logs/$name.log"; then
        verdict "$name" PASS "fails as expected after $((SECONDS - started)) s, $logs/$name.log"
    else
        verdict "$name" FAIL "exit $status, expected a failure with '$line', $logs/$name.log"
    fi
}

# the frozen layouts, each with its timing ECO, then the functional ECO on each: synthesis of the patched RTL,
# and the ECO stage to its GDS and views, the partition's clear of the frozen top's wires
eco=build/eco
eco_level() {
    local level=$1
    shift
    local above=
    [ $level != praia_quad ] || above=FUNC_ECO_ABOVE_DEF=build/praia_ll/final.def
    make -f flow/flow.mk LEVEL=$level BUILD_DIR=$PWD/$eco/$level DESIGN=$PWD/designs/${level}_eco.json \
        FINAL_STAGE=14_func_eco FUNC_ECO_START=build/$level/final.odb BLOCK_BUILD=$PWD/$eco $above "$@"
}
check eco_tree scripts/eco_tree.sh $eco/tree
for level in praia_quad praia_ll; do
    check "layout_$level" make -f flow/flow.mk LEVEL=$level route
    [ $failed -eq 0 ] || finish
done
for level in praia_quad praia_ll; do
    check "eco_synth_$level" eco_level $level synth
    check "eco_$level" eco_level $level route
    [ $level != praia_quad ] || check eco_abstract make eco_abstract
    [ $failed -eq 0 ] || finish
done

# whole sign-off of the ECO's configurations, and of the frozen ones where SIGNOFF_FROZEN=1; OPEN means every
# miss is on the pending list
configs="praia_quad_eco praia_ll_eco"
[ "${SIGNOFF_FROZEN:-0}" != 1 ] || configs="praia_quad praia_ll $configs"
for config in $configs; do
    started=$SECONDS
    signoff run signoff/$config.toml > "$logs/signoff_$config.log" 2>&1
    status=$?
    last=$(tr -d '\000' < "$logs/signoff_$config.log" | grep -a '^SIGNOFF ' | tail -n 1)
    case "$last" in
        "SIGNOFF PASS "*) result=PASS ;;
        "SIGNOFF OPEN "*) result=OPEN ;;
        *) result=FAIL ;;
    esac
    [ $status -eq 0 ] || result=FAIL
    verdict "signoff_$config" $result "${last:-no verdict, exit $status} ($((SECONDS - started)) s)"
done

# own checks on the ECO's routed layouts; the floorplan and scan chains are the frozen layouts', which the ECO keeps
routed=LAYOUT_BUILD=$PWD/$eco
check floorplan_praia_quad make -f flow/flow.mk LEVEL=praia_quad check_floorplan
check floorplan_praia_ll make -f flow/flow.mk LEVEL=praia_ll check_floorplan
check scan_repair_praia_quad eco_level praia_quad scan_repair_count
check scan_repair_praia_ll eco_level praia_ll scan_repair_count
check eco_equiv make eco_equiv
check scan_shift_praia_quad make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=$eco/praia_quad/final.odb
check scan_shift_praia_ll make -f tools/checks.mk scan_shift LEVEL=praia_ll NETLIST=$eco/praia_ll/final.odb \
    PARTITION_NETLIST=$eco/praia_quad/final.odb
check xprop_praia_ll make -f tools/checks.mk xprop LEVEL=praia_ll DESIGN_FILE=$PWD/designs/praia_ll_eco.json
check xprop_praia_ll_routed make -f tools/checks.mk xprop LEVEL=praia_ll NETLIST=$eco/praia_ll/final.odb \
    PARTITION_NETLIST=$eco/praia_quad/final.odb
check xprop_praia_quad make -f tools/checks.mk xprop LEVEL=praia_quad NETLIST=$eco/praia_quad/final.odb
check eco_reset_rtl make -f tools/eco.mk eco_reset TREE=$eco/tree
check eco_reset_routed make -f tools/eco.mk eco_reset TREE=$eco/tree NETLIST=$eco/praia_ll/final.odb \
    PARTITION_NETLIST=$eco/praia_quad/final.odb
check xprop_test_mode_rtl make -f tools/eco.mk xprop_test_mode TREE=$eco/tree
check xprop_test_mode_routed make -f tools/eco.mk xprop_test_mode TREE=$eco/tree NETLIST=$eco/praia_ll/final.odb \
    PARTITION_NETLIST=$eco/praia_quad/final.odb
check eco_frozen_tree scripts/eco_tree.sh $eco/frozen_tree --tests-only
check_fails eco_reset_frozen "with RUN at 0 after the core reset" make -f tools/eco.mk eco_reset TREE=$eco/frozen_tree
check_fails xprop_test_mode_frozen "still unknown after a core reset in test mode" make -f tools/eco.mk xprop_test_mode TREE=$eco/frozen_tree
check flat_timing make -f tools/checks.mk flat_timing $routed
check clock_targets make -f tools/checks.mk clock_targets $routed
check gated_pulse make -f tools/checks.mk gated_pulse $routed
check liberty_vs_flat make -f tools/checks.mk liberty_vs_flat $routed

# every bench run over seeds 1 to 5 in the simulator; the verdict gives how many passed, and all must
started=$SECONDS
status=0
make -f tools/bench.mk -j 4 bench_seeds DESIGN_FILE=$PWD/designs/praia_ll_eco.json BENCH_DIR=$PWD/$eco/bench \
    > "$logs/bench_seeds.log" 2>&1 || status=$?
seeds=$(grep -a '^bench_seeds: ' "$logs/bench_seeds.log" | tail -n 1 | sed 's/^bench_seeds: //; s/, exit [0-9]*$//')
if [ $status -eq 0 ] && [ -n "$seeds" ]; then
    verdict bench_seeds PASS "$seeds, $((SECONDS - started)) s, $logs/bench_seeds.log"
else
    verdict bench_seeds FAIL "${seeds:-no table}, exit $status after $((SECONDS - started)) s, $logs/bench_seeds.log"
fi

finish
