#!/usr/bin/env bash
# Whole sign-off of the solve-time ECO, as `make signoff` runs it: the 1.1
# block to its final database, the ECO on it to GDS and views, the sign-off
# command on the ECO's configuration, then each own check on the changed
# block. Goes on past a failed check and ends with one line per own check and
# the sign-off verdict, as scripts/signoff.sh does for 1.1.
# With SIGNOFF_RECORD=1 the sign-off command writes the ECO's main figures to
# runs/signoff.csv; with SIGNOFF_RELEASE=1 it runs with the release bars.
# Usage: scripts/signoff_eco.sh [JOBS]
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-4}
out=build/signoff/eco1
log_dir=build/signoff/own_eco1
mkdir -p "$log_dir"

if ! make handoff; then
    echo "signoff: the 1.1 layout did not reach its hand-off files"
    exit 1
fi
if ! make eco-handoff; then
    echo "signoff: the ECO did not reach its hand-off files"
    exit 1
fi

results=()
unlisted=0
check() {
    local key=$1
    shift
    echo "== own check $key: $*"
    local start=$SECONDS
    if "$@" > "$log_dir/$key.log" 2>&1; then
        results+=("PASS $key")
    elif [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
        results+=("MISS $key (listed in signoff/pending)")
    else
        results+=("FAIL $key")
        unlisted=$((unlisted + 1))
    fi
    tail -3 "$log_dir/$key.log"
    echo "== own check $key: ${results[-1]%% *} in $((SECONDS - start)) s"
}

echo "== signoff run, $jobs jobs"
options=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && options=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && options+=(--release)
signoff run signoff/langen_ffs_eco1.toml -j "$jobs" --out "$out" "${options[@]}" 2>&1 | tee "$log_dir/signoff_run.log"
verdict=${PIPESTATUS[0]}

check eco1_utilization make eco-check-floorplan
check eco1_utilization_case make eco-check-floorplan-case
check eco1_clock_report grep -q "^clock report: PASS$" build/eco/backend/handoff/langen_ffs.clock.txt
check eco1_hold_cells make eco-check-hold-cells
check eco1_slvt_share make eco-check-vt
check eco1_scan_flush make eco-scan-flush
check eco1_units_and_four_state_reset bash build/eco/src/tests/units/run_top.sh

echo
echo "Own checks:"
printf '  %s\n' "${results[@]}"
echo "Sign-off: $(grep -o 'SIGNOFF [A-Z]*' "$log_dir/signoff_run.log" | tail -1) (exit $verdict; $out/report.json)"
[ $unlisted -eq 0 ] && [ $verdict -eq 0 ]
