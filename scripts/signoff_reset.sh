#!/usr/bin/env bash
# Whole sign-off of release 1.6, as `make signoff` runs it: the patched
# copies of the design, release 1.3's layout in build/g1g1, 1.4's pools in
# build/s1g1 and 1.5's metal change in build/m1g1, each held to its release,
# the second metal-only change in build/m2g1 to GDS and views, the sign-off
# command on its configuration, then each own check on the 1.6 layout. Goes
# on past a failed check and ends with one line per own check and the
# sign-off verdict, as scripts/signoff_metal.sh does for 1.5.
# With SIGNOFF_RECORD=1 the sign-off command writes the main figures to
# runs/signoff.csv; with SIGNOFF_RELEASE=1 it runs with the release bars.
# Usage: scripts/signoff_reset.sh [JOBS]
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-4}
out=build/signoff/m2g1
log_dir=build/signoff/own_m2g1
mkdir -p "$log_dir"

if ! make reset-src; then
    echo "signoff: the patches did not apply"
    exit 1
fi
if ! make spares-handoff; then
    echo "signoff: the 1.4 layout did not reach its hand-off files"
    exit 1
fi
if ! make metal-handoff || ! make metal-clock-report; then
    echo "signoff: the 1.5 layout did not reach its hand-off files and clock report"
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

# The change starts from the released databases, so their check comes first
check m2g1_base_as_released make reset-check-base
check m2g1_change_list_case make reset-change-case

if ! make reset-synth; then
    echo "signoff: the patched copy did not synthesize"
    exit 1
fi
if ! make reset-handoff; then
    echo "signoff: the 1.6 layout did not reach its hand-off files"
    exit 1
fi

echo "== signoff run, $jobs jobs"
options=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && options=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && options+=(--release)
signoff run signoff/langen_ffs_1g1_eco3.toml -j "$jobs" --out "$out" "${options[@]}" 2>&1 | tee "$log_dir/signoff_run.log"
verdict=${PIPESTATUS[0]}

check m2g1_utilization make reset-check-floorplan
check m2g1_utilization_case make reset-check-floorplan-case
check m2g1_clock_report make reset-clock-report
check m2g1_hold_cells make reset-check-hold-cells
check m2g1_slvt_share make reset-check-vt
check m2g1_scan_flush make reset-scan-flush
check m2g1_scan_flush_count_case make reset-scan-flush-case
check m2g1_scan_chains make reset-scan-chains
check m2g1_pool make reset-check-pool
check m2g1_reset_cones make reset-cones
check m2g1_units_and_four_state_reset bash build/m2g1/src/tests/units/run_top.sh

echo
echo "Own checks:"
printf '  %s\n' "${results[@]}"
echo "Sign-off: $(grep -o 'SIGNOFF [A-Z]*' "$log_dir/signoff_run.log" | tail -1) (exit $verdict; $out/report.json)"
[ $unlisted -eq 0 ] && [ $verdict -eq 0 ]
