#!/bin/bash
# both levels to GDS, the whole sign-off of each with the partition first, then the project's own checks on the
# routed layouts and the bench over five seeds; one line a level or check, and a non-zero exit when a verdict is
# FAIL or a check fails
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

# layouts, each with its timing ECO, and views of both levels
for level in praia_quad praia_ll; do
    check "layout_$level" make -f flow/flow.mk LEVEL=$level route
    [ $failed -eq 0 ] || finish
done

# whole sign-off; OPEN means every miss is on the pending list
for level in praia_quad praia_ll; do
    started=$SECONDS
    signoff run signoff/$level.toml > "$logs/signoff_$level.log" 2>&1
    status=$?
    last=$(tr -d '\000' < "$logs/signoff_$level.log" | grep -a '^SIGNOFF ' | tail -n 1)
    case "$last" in
        "SIGNOFF PASS "*) result=PASS ;;
        "SIGNOFF OPEN "*) result=OPEN ;;
        *) result=FAIL ;;
    esac
    [ $status -eq 0 ] || result=FAIL
    verdict "signoff_$level" $result "${last:-no verdict, exit $status} ($((SECONDS - started)) s)"
done

# own checks on the routed layouts
routed_top="NETLIST=build/praia_ll/final.odb PARTITION_NETLIST=build/praia_quad/final.odb"
check floorplan_praia_quad make -f flow/flow.mk LEVEL=praia_quad check_floorplan
check floorplan_praia_ll make -f flow/flow.mk LEVEL=praia_ll check_floorplan
check scan_repair_praia_quad make -f flow/flow.mk LEVEL=praia_quad scan_repair_count
check scan_repair_praia_ll make -f flow/flow.mk LEVEL=praia_ll scan_repair_count
check scan_shift_praia_quad make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=build/praia_quad/final.odb
check scan_shift_praia_ll make -f tools/checks.mk scan_shift LEVEL=praia_ll $routed_top
check xprop_praia_ll make -f tools/checks.mk xprop LEVEL=praia_ll
check xprop_praia_ll_routed make -f tools/checks.mk xprop LEVEL=praia_ll $routed_top
check xprop_praia_quad make -f tools/checks.mk xprop LEVEL=praia_quad NETLIST=build/praia_quad/final.odb
check reset_paths_praia_quad make -f tools/checks.mk reset_data_paths LEVEL=praia_quad
check reset_paths_praia_ll make -f tools/checks.mk reset_data_paths LEVEL=praia_ll
check regs_late_alive make -f tools/checks.mk regs_late_alive LEVEL=praia_ll
check reset_test_mode_rtl make -f tools/checks.mk reset_test_mode LEVEL=praia_ll
check reset_test_mode_routed make -f tools/checks.mk reset_test_mode LEVEL=praia_ll $routed_top
check xprop_test_mode_rtl make -f tools/checks.mk xprop_test_mode LEVEL=praia_ll
check xprop_test_mode_routed make -f tools/checks.mk xprop_test_mode LEVEL=praia_ll $routed_top
check flat_timing make -f tools/checks.mk flat_timing
check clock_targets make -f tools/checks.mk clock_targets
check gated_pulse make -f tools/checks.mk gated_pulse
check liberty_vs_flat make -f tools/checks.mk liberty_vs_flat

# every bench run over seeds 1 to 5 in the simulator; the verdict gives how many passed, and all must
started=$SECONDS
status=0
make -f tools/bench.mk -j 4 bench_seeds > "$logs/bench_seeds.log" 2>&1 || status=$?
seeds=$(grep -a '^bench_seeds: ' "$logs/bench_seeds.log" | tail -n 1 | sed 's/^bench_seeds: //; s/, exit [0-9]*$//')
if [ $status -eq 0 ] && [ -n "$seeds" ]; then
    verdict bench_seeds PASS "$seeds, $((SECONDS - started)) s, $logs/bench_seeds.log"
else
    verdict bench_seeds FAIL "${seeds:-no table}, exit $status after $((SECONDS - started)) s, $logs/bench_seeds.log"
fi

finish
