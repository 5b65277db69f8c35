#!/bin/bash
# continuous-integration checks: groups of steps run side by side, each with
# its own folder and thread count, and the log prints their steps in a fixed
# order once all have ended
set -u
cd "$(dirname "$0")/.."

out=build/test
rm -rf "$out"
mkdir -p "$out"

# threads of each group; the mutant checks are the longest steps, and the top's the longer, because 14 of its 55
# mutants run the whole testbench before a later bench catches them or a proof replaces them, about 15 minutes each
declare -A default_threads=([ll_mutants]=11 [quad_mutants]=4 [ll_bench]=1 [ll_coverage]=1 [quad_bench]=1
    [quad_coverage]=1 [quad_flow]=1 [ll_flow]=1)

# each level's groups share cores, 11 for the top and 4 for the partition, in the ratio of the mutant checks' core
# time; the bench, coverage and flow groups end while their level's mutant check builds and runs its reference
# runs, which leave most of its threads idle
declare -A pool_of=([ll_mutants]=ll [ll_bench]=ll [ll_coverage]=ll [ll_flow]=ll [quad_mutants]=quad
    [quad_bench]=quad [quad_coverage]=quad [quad_flow]=quad)
declare -A default_pool_cores=([ll]=11 [quad]=4)

# one step of a group: its log, then a verdict line that the summary reads
step() {
    local group=$1 name=$2
    shift 2
    local started=$SECONDS status=0
    "$@" > "$out/$group/$name.log" 2>&1 || status=$?
    echo "$name $status $((SECONDS - started))" >> "$out/$group/steps"
    return $status
}

# each level's function checks run as three sign-off runs side by side, because within one run they follow
# each other; a mutant's bench runs follow each other too, so a survivor's whole bench sets the mutant check's time
function_run() {
    local group=$1 config=$2 checks=$3
    step $group $group signoff run $config --only "$checks" --out "$out/$group/signoff"
}
ll_bench() { function_run ll_bench signoff/praia_ll.toml lock,design,bench; }
ll_coverage() { function_run ll_coverage signoff/praia_ll.toml coverage; }
ll_mutants() { function_run ll_mutants signoff/praia_ll.toml mutants; }
quad_bench() { function_run quad_bench signoff/praia_quad.toml lock,design,bench; }
quad_coverage() { function_run quad_coverage signoff/praia_quad.toml coverage; }
quad_mutants() { function_run quad_mutants signoff/praia_quad.toml mutants; }

# the partition's reset paths into logic, the partition through placement, its floorplan, equivalence, scan shift
# and early run
quad_flow() {
    local netlist=build/praia_quad/6_detail_place.odb
    step quad_flow quad_reset_paths make -f tools/checks.mk reset_data_paths LEVEL=praia_quad
    step quad_flow quad_place make -f flow/flow.mk LEVEL=praia_quad place || return
    step quad_flow quad_floorplan make -f flow/flow.mk LEVEL=praia_quad check_floorplan
    step quad_flow quad_equiv make -f tools/equiv.mk LEVEL=praia_quad NETLIST=$netlist SCAN=1 equiv
    step quad_flow quad_scan_shift make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=$netlist
    step quad_flow quad_early signoff run signoff/praia_quad.toml --early build/praia_quad/6_detail_place.def --out "$out/quad_flow/early"
}

# the tile's reset checks, functional and in test mode, its reset paths into logic, synthesis and early run
ll_flow() {
    step ll_flow ll_xprop make -f tools/checks.mk xprop LEVEL=praia_ll
    step ll_flow ll_reset_test_mode make -f tools/checks.mk reset_test_mode LEVEL=praia_ll
    step ll_flow ll_xprop_test_mode make -f tools/checks.mk xprop_test_mode LEVEL=praia_ll
    step ll_flow ll_reset_paths make -f tools/checks.mk reset_data_paths LEVEL=praia_ll
    step ll_flow ll_regs_late_alive make -f tools/checks.mk regs_late_alive LEVEL=praia_ll
    step ll_flow ll_synth make -f flow/flow.mk LEVEL=praia_ll synth
    step ll_flow ll_early signoff run signoff/praia_ll.toml --early build/praia_ll/synth/praia_ll.v --out "$out/ll_flow/early"
}

all_groups=(ll_mutants quad_mutants ll_bench ll_coverage quad_bench quad_coverage quad_flow ll_flow)
groups=(${TEST_GROUPS:-${all_groups[@]}})
expected_quad_flow="quad_reset_paths quad_place quad_floorplan quad_equiv quad_scan_shift quad_early"
expected_ll_flow="ll_xprop ll_reset_test_mode ll_xprop_test_mode ll_reset_paths ll_regs_late_alive ll_synth ll_early"
for group in "${groups[@]}"; do
    if [ -z "${default_threads[$group]:-}" ]; then
        echo "unknown group $group"
        exit 1
    fi
    expected_name=expected_$group
    if [ -z "${!expected_name:-}" ]; then
        declare "expected_$group=$group"
    fi
done

# each pool is bound to cores of its own, taken in turn from those this run may use, because the sign-off
# command starts more bench runs at once than THREADS says; with too few cores every pool gets them all
cpus=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))'))
next_cpu=0
declare -A pool_cpus
for pool in ll quad; do
    cores_name=${pool^^}_CORES
    count=${!cores_name:-${default_pool_cores[$pool]}}
    if [ $((next_cpu + count)) -le ${#cpus[@]} ]; then
        pool_cpus[$pool]=$(IFS=,; echo "${cpus[*]:next_cpu:count}")
        next_cpu=$((next_cpu + count))
    else
        pool_cpus[$pool]=$(IFS=,; echo "${cpus[*]}")
    fi
done

# start every group in the background
declare -A pids
started=$SECONDS
for group in "${groups[@]}"; do
    mkdir -p "$out/$group"
    threads_name=${group^^}_THREADS
    count=${!threads_name:-${default_threads[$group]}}
    group_cpus=${pool_cpus[${pool_of[$group]}]}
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
