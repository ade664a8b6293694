#!/usr/bin/env bash
# Whole sign-off of release 1.1, as `make signoff-1.1` runs it (and `make
# signoff` did up to release 1.1): the block to GDS with its
# hand-off views, the sign-off command on the final layout in both modes at
# every corner, then each of the project's own checks in turn (a failure is
# printed and the run goes on). Ends with one line per own check
# and the sign-off verdict. An own check's miss counts as listed only when
# signoff/pending has a row with its key (keys without a colon).
# With SIGNOFF_RECORD=1 the sign-off command also writes its main figures
# to runs/signoff.csv, against which later runs are judged (record check).
# With SIGNOFF_RELEASE=1 it runs with the release bars (--release), so that
# one run signs off a release.
# Usage: scripts/signoff.sh [JOBS]
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-4}
out=build/signoff/full
log_dir=build/signoff/own
mkdir -p "$log_dir"

# The layout and its hand-off files must exist before anything is judged
if ! make handoff; then
    echo "signoff: the layout did not reach its hand-off files"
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
signoff run signoff/langen_ffs.toml -j "$jobs" --out "$out" "${options[@]}" 2>&1 | tee "$log_dir/signoff_run.log"
verdict=${PIPESTATUS[0]}

check utilization make check-floorplan
check floorplan_cases make check-floorplan-cases
check clock_report make clock-report
check hold_cells make check-hold-cells
check slvt_share make check-vt
check scan_flush make scan-flush
check backend_cases make backend-check-cases
check rtl_units_and_four_state_reset bash tests/units/run_top.sh

# The hold buffer report judges nothing, but must be made
echo "== report hold_cells_report: make hold-cells-report"
if make hold-cells-report > "$log_dir/hold_cells_report.log" 2>&1; then
    results+=("MADE hold_cells_report (build/backend/reports/hold_cells_eco.txt)")
else
    results+=("FAIL hold_cells_report")
    unlisted=$((unlisted + 1))
fi

echo
echo "Own checks:"
printf '  %s\n' "${results[@]}"
echo "Sign-off: $(grep -o 'SIGNOFF [A-Z]*' "$log_dir/signoff_run.log" | tail -1) (exit $verdict; $out/report.json)"
[ $unlisted -eq 0 ] && [ $verdict -eq 0 ]
