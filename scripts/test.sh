#!/bin/bash
# continuous-integration checks: four groups of steps run side by side, each
# with its own folder and thread count, and the log prints their steps in a
# fixed order once all have ended
set -u
cd "$(dirname "$0")/.."

out=build/test
rm -rf "$out"
mkdir -p "$out"

# threads of each group, 15 in all by default; the top's function checks are
# the longest step, so they take the most
LL_FUNCTION_THREADS=${LL_FUNCTION_THREADS:-8}
QUAD_FUNCTION_THREADS=${QUAD_FUNCTION_THREADS:-4}
QUAD_FLOW_THREADS=${QUAD_FLOW_THREADS:-2}
LL_FLOW_THREADS=${LL_FLOW_THREADS:-1}
function_checks=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# one step of a group: its log, then a verdict line that the summary reads
step() {
    local group=$1 name=$2
    shift 2
    local started=$SECONDS status=0
    "$@" > "$out/$group/$name.log" 2>&1 || status=$?
    echo "$name $status $((SECONDS - started))" >> "$out/$group/steps"
    return $status
}

ll_function() {
    step ll_function ll_function signoff run signoff/praia_ll.toml --only "$function_checks" --out "$out/ll_function/signoff"
}

quad_function() {
    step quad_function quad_function signoff run signoff/praia_quad.toml --only "$function_checks" --out "$out/quad_function/signoff"
}

# partition through placement, its floorplan, equivalence, scan shift and early run
quad_flow() {
    local netlist=build/praia_quad/6_detail_place.odb
    step quad_flow quad_place make -f flow/flow.mk LEVEL=praia_quad place || return
    step quad_flow quad_floorplan make -f flow/flow.mk LEVEL=praia_quad check_floorplan
    step quad_flow quad_equiv make -f tools/equiv.mk LEVEL=praia_quad NETLIST=$netlist SCAN=1 equiv
    step quad_flow quad_scan_shift make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=$netlist
    step quad_flow quad_early signoff run signoff/praia_quad.toml --early build/praia_quad/6_detail_place.def --out "$out/quad_flow/early"
}

# the tile's reset check, synthesis and early run
ll_flow() {
    step ll_flow ll_xprop make -f tools/checks.mk xprop LEVEL=praia_ll
    step ll_flow ll_synth make -f flow/flow.mk LEVEL=praia_ll synth
    step ll_flow ll_early signoff run signoff/praia_ll.toml --early build/praia_ll/synth/praia_ll.v --out "$out/ll_flow/early"
}

groups=(ll_function quad_function quad_flow ll_flow)
expected_quad_flow="quad_place quad_floorplan quad_equiv quad_scan_shift quad_early"
expected_ll_flow="ll_xprop ll_synth ll_early"
expected_ll_function=ll_function
expected_quad_function=quad_function

# each group is bound to cores of its own, taken in turn from those this run may use, because the sign-off
# command starts more bench runs at once than THREADS says
cpus=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))'))
next_cpu=0

# start every group in the background
declare -A pids
started=$SECONDS
for group in "${groups[@]}"; do
    mkdir -p "$out/$group"
    threads_name=${group^^}_THREADS
    count=${!threads_name}
    if [ $((next_cpu + count)) -le ${#cpus[@]} ]; then
        group_cpus=$(IFS=,; echo "${cpus[*]:next_cpu:count}")
        next_cpu=$((next_cpu + count))
    else
        group_cpus=$(IFS=,; echo "${cpus[*]}")
    fi
    (
        export THREADS=$count
        taskset -p -c "$group_cpus" $BASHPID > /dev/null
        group_started=$SECONDS
        "$group" || true
        echo "$((SECONDS - group_started))" > "$out/$group/time"
    ) > "$out/$group/group.log" 2>&1 &
    pids[$group]=$!
    echo "started $group with $count threads on cores $group_cpus"
done

# a group that exits non-zero or is killed fails, whatever its steps say
declare -A group_status
for group in "${groups[@]}"; do
    status=0
    wait "${pids[$group]}" || status=$?
    group_status[$group]=$status
done
echo "all groups ended after $((SECONDS - started)) s"

# steps in a fixed order, each with its verdict, time and log's end
passed=0
failed=0
failures=()
for group in "${groups[@]}"; do
    echo
    group_time=$(cat "$out/$group/time" 2>/dev/null || echo "?")
    echo "### group $group: exit ${group_status[$group]}, $group_time s"
    expected_name=expected_$group
    for name in ${!expected_name}; do
        echo "=== $name"
        line=$(grep "^$name " "$out/$group/steps" 2>/dev/null | tail -n 1)
        if [ -z "$line" ]; then
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name (no verdict: the step did not run or its group ended first)"
            continue
        fi
        read -r _ status seconds <<< "$line"
        if [ "$status" -eq 0 ] && [ -s "$out/$group/$name.log" ]; then
            passed=$((passed + 1))
            echo "pass $name ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name ($seconds s, exit $status)"
        fi
        tail -n 25 "$out/$group/$name.log" 2>/dev/null || echo "missing log $out/$group/$name.log"
    done
    if [ "${group_status[$group]}" -ne 0 ]; then
        failed=$((failed + 1))
        failures+=("group:$group")
        echo "FAIL group $group exited ${group_status[$group]}"
        tail -n 10 "$out/$group/group.log"
    fi
done

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
