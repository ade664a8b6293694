#!/usr/bin/env bash
# Runs the continuous-integration steps in six groups side by side, keeps
# going after a failure, and ends with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

runners=(tests/units/run_*.sh)
flow_name="flow through placement"
placed_names=("floorplan and scan check" "floorplan check on bad inputs"
              "equivalence of the placed netlist" "early sign-off on the placed design")
steps=("model tests")
for runner in "${runners[@]}"; do
    steps+=("unit bench $(basename "$runner" .sh)")
done
steps+=("sign-off function checks" "$flow_name" "${placed_names[@]}")
eco_names=("ECO: patches applied to a copy" "ECO: model tests" "ECO: unit benches"
           "ECO: sign-off function checks")
steps+=("${eco_names[@]}")
grade_names=("grade 1g1: synthesis" "grade 1g1: constraints and limits against the part's")
steps+=("${grade_names[@]}")
overrun_names=("overrun flag: patches applied to a copy" "overrun flag: model tests"
               "overrun flag: bench on bad inputs" "overrun flag: sign-off function checks")
steps+=("${overrun_names[@]}")
reset_names=("late reset: patches applied to a copy" "late reset: sign-off function checks"
             "late reset: synthesis of releases 1.5 and 1.6" "late reset: reset cones of both netlists")
steps+=("${reset_names[@]}")

# The placed design, as the Makefile names it. The steps that read it get it
# with make -o, so that none of them walks the flow's stamps while another
# does.
placed=build/flow/detail_place.def

# Core shares. The flow's tools run 8 threads, and the flow and the checks
# after it stay unpinned. The sign-off command takes every core that it may
# use, and the bench builds run make with up to 8 jobs, so the function
# checks and the benches share the cores that the flow leaves. The overrun
# flag's copy takes the flow's cores instead: the flow and its checks leave
# them after about five minutes, while the side cores stay busy to the end
# with release 1.2's copy, whose unit benches are the longest step.
flow_threads=8
mapfile -t cpus < <(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)), sep="\n")')
side_cores=()
flow_cores=()
if [ "${#cpus[@]}" -ge $((flow_threads + 4)) ]; then
    spare=$(IFS=,; echo "${cpus[*]:flow_threads}")
    side_cores=(taskset -c "$spare")
    flow_cores=(taskset -c "$(IFS=,; echo "${cpus[*]:0:flow_threads}")")
fi

slug() {
    echo "$1" | tr -c 'a-z0-9\n' '_'
}

# One step: output to its own log, result to a file that the count reads
step() {
    local name=$1
    shift
    local file
    file=$logs/$(slug "$name")
    echo "== $name"
    local start=$SECONDS
    local result=passed
    "$@" > "$file.log" 2>&1 || result=failed
    local seconds=$((SECONDS - start))
    echo "$result $seconds" > "$file.result"
    if [ $result = passed ]; then
        echo "== $name: passed in $seconds s"
    else
        echo "== $name: FAILED in $seconds s (log $file.log)"
        return 1
    fi
}

refuse() {
    echo "not run: $*"
    return 1
}

# Model tests and unit benches
benches() {
    step "model tests" "${side_cores[@]}" python3 model/test_model.py
    for runner in "${runners[@]}"; do
        step "unit bench $(basename "$runner" .sh)" "${side_cores[@]}" bash "$runner"
    done
}

# Sign-off function checks (mutants, coverage)
function_checks() {
    step "sign-off function checks" "${side_cores[@]}" make signoff-function
}

# The 1.1 GHz grade of the patched copy: its synthesis, then its
# constraints against the part's on that netlist in both modes, and its
# limits against the part's
grade_checks() {
    if ! step "${grade_names[0]}" "${side_cores[@]}" make -o "$eco_src" grade-synth; then
        step "${grade_names[1]}" refuse "the grade's synthesis failed"
        return 1
    fi
    step "${grade_names[1]}" "${side_cores[@]}" make grade-check-limits grade-check-sdc
}

# The solve-time ECO: the patches applied to a copy, then the copy's model
# tests, unit benches and function checks (design, bench, coverage,
# mutants), the benches beside the function checks, and the grade's checks
# beside them. The steps after the copy get it with make -o, so that none of
# them makes it again while another reads it.
eco_src=build/eco/src/design.json
eco_checks() {
    if ! step "${eco_names[0]}" make eco-src; then
        local name
        for name in "${eco_names[@]:1}" "${grade_names[@]}"; do
            step "$name" refuse "the patches did not apply"
        done
        return 1
    fi
    {
        step "${eco_names[1]}" "${side_cores[@]}" python3 build/eco/src/model/test_model.py
        step "${eco_names[2]}" "${side_cores[@]}" make -o "$eco_src" eco-units
    } &
    step "${eco_names[3]}" "${side_cores[@]}" make -o "$eco_src" eco-signoff-function &
    grade_checks &
    wait
}

# Release 1.5's overrun flag on its own copy (patches of release 1.2 and
# then eco/overrun/), with the copy's design description at the grade,
# which its function checks read. Of the copy's unit benches only the
# flag's bad inputs run here: the others are release 1.2's, run above on
# its copy, and make signoff runs the top-level ones on this copy.
overrun_src=build/m1g1/src/design.json
overrun_checks() {
    if ! step "${overrun_names[0]}" make overrun-src build/m1g1/design.json; then
        local name
        for name in "${overrun_names[@]:1}" "${reset_names[@]}"; do
            step "$name" refuse "the patches did not apply"
        done
        return 1
    fi
    {
        step "${overrun_names[1]}" "${flow_cores[@]}" python3 build/m1g1/src/model/test_model.py
        step "${overrun_names[2]}" "${flow_cores[@]}" bash build/m1g1/src/tests/units/run_overrun_cases.sh
    } &
    step "${overrun_names[3]}" "${flow_cores[@]}" make -o "$overrun_src" overrun-signoff-function &
    reset_checks &
    wait
}

# Release 1.6's late reset on its own copy (patches of releases 1.2 and 1.5
# and then eco/reset/): the copy's function checks, and the reset-cone
# check on the synthesized netlists of 1.6, which must pass, and of 1.5,
# which must fail. It starts once the overrun flag's copy is made, and
# shares the flow's cores with it.
reset_src=build/m2g1/src/design.json
reset_checks() {
    if ! step "${reset_names[0]}" make reset-src build/m2g1/design.json; then
        local name
        for name in "${reset_names[@]:1}"; do
            step "$name" refuse "the patches did not apply"
        done
        return 1
    fi
    step "${reset_names[1]}" "${flow_cores[@]}" make -o "$reset_src" reset-signoff-function &
    {
        if step "${reset_names[2]}" "${flow_cores[@]}" make reset-cones-netlists; then
            step "${reset_names[3]}" "${flow_cores[@]}" make reset-cones-synth
        else
            step "${reset_names[3]}" refuse "the synthesis failed"
        fi
    } &
    wait
}

# Flow, then the checks on the placed design side by side
flow_chain() {
    local reason=""
    if ! step "$flow_name" make place image; then
        reason="the $flow_name failed"
    elif [ ! -f "$placed" ]; then
        reason="the flow left no $placed"
    fi
    local targets=(check-floorplan check-floorplan-cases equivalence signoff-early)
    local index
    for index in "${!placed_names[@]}"; do
        if [ -n "$reason" ]; then
            step "${placed_names[index]}" refuse "$reason"
        else
            step "${placed_names[index]}" make -o "$placed" "${targets[index]}" &
        fi
    done
    wait
}

start=$SECONDS
benches &
function_checks &
flow_chain &
eco_checks &
overrun_checks &
wait
echo "== all groups ended in $((SECONDS - start)) s"

# Count, with the end of each failed step's log
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    file=$logs/$(slug "$name")
    result=$(cut -d " " -f 1 "$file.result" 2>/dev/null)
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
        continue
    fi
    failed=$((failed + 1))
    failures+=("$name")
    echo "== end of $file.log"
    if [ -f "$file.log" ]; then
        tail -n 40 "$file.log"
    else
        echo "no log: the step did not run"
    fi
done

if [ $failed -ne 0 ]; then
    list=$(printf "%s, " "${failures[@]}")
    echo "failed: ${list%, }"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
