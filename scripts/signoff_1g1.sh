#!/usr/bin/env bash
# Whole sign-off of the 1.1 GHz grade, as `make signoff` runs it: the patched
# copy of the design, its new layout in build/g1g1 to GDS and views, the
# sign-off command on the grade's configuration, then each own check on the
# grade's layout. Goes on past a failed check and ends with one line per own
# check and the sign-off verdict, as scripts/signoff_eco.sh does for 1.2.
# With SIGNOFF_RECORD=1 the sign-off command writes the grade's main figures
# to runs/signoff.csv; with SIGNOFF_RELEASE=1 it runs with the release bars.
# Usage: scripts/signoff_1g1.sh [JOBS]
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-4}
out=build/signoff/g1g1
log_dir=build/signoff/own_g1g1
mkdir -p "$log_dir"

if ! make eco-src; then
    echo "signoff: the patches did not apply"
    exit 1
fi
if ! make grade-handoff; then
    echo "signoff: the grade's layout did not reach its hand-off files"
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
signoff run signoff/langen_ffs_1g1.toml -j "$jobs" --out "$out" "${options[@]}" 2>&1 | tee "$log_dir/signoff_run.log"
verdict=${PIPESTATUS[0]}

check 1g1_utilization make grade-check-floorplan
check 1g1_utilization_case make grade-check-floorplan-case
check 1g1_clock_report make grade-clock-report
check 1g1_hold_cells make grade-check-hold-cells
check 1g1_slvt_share make grade-check-vt
check 1g1_scan_flush make grade-scan-flush
check 1g1_units_and_four_state_reset bash build/eco/src/tests/units/run_top.sh

echo
echo "Own checks:"
printf '  %s\n' "${results[@]}"
echo "Sign-off: $(grep -o 'SIGNOFF [A-Z]*' "$log_dir/signoff_run.log" | tail -1) (exit $verdict; $out/report.json)"
[ $unlisted -eq 0 ] && [ $verdict -eq 0 ]
