#!/usr/bin/env bash
# Runs each continuous-integration step in turn, keeps going after a
# failure, and ends with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED in $((SECONDS - start)) s"
    fi
}

step "model tests" python3 model/test_model.py
for runner in tests/units/run_*.sh; do
    step "unit bench $(basename "$runner" .sh)" bash "$runner"
done
step "sign-off function checks" make signoff-function
step "flow through placement" make place image
step "floorplan and scan check" make check-floorplan
step "floorplan check on bad inputs" make check-floorplan-cases
step "equivalence of the placed netlist" make equivalence
step "early sign-off on the placed design" make signoff-early

if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
