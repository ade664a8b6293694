#!/usr/bin/env bash
# Whole sign-off of release 1.4, as `make signoff` runs it: the patched copy
# of the design, release 1.3's layout in build/g1g1, its spare-cell pools in
# build/s1g1 to GDS and views, the sign-off command on the spares'
# configuration, then each own check on the 1.4 layout. Goes on past a
# failed check and ends with one line per own check and the sign-off
# verdict, as scripts/signoff_1g1.sh does for 1.3.
# With SIGNOFF_RECORD=1 the sign-off command writes the main figures to
# runs/signoff.csv; with SIGNOFF_RELEASE=1 it runs with the release bars.
# Usage: scripts/signoff_spares.sh [JOBS]
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-4}
out=build/signoff/s1g1
log_dir=build/signoff/own_s1g1
mkdir -p "$log_dir"

# SHA-256 of release 1.3's final DEF in its release run (R24)
base_def=build/g1g1/backend/final.def
base_sha=afef75290a7eb289ce81ac364a0ee91ab712ec87c9deb949165112c46ef818a2

if ! make eco-src; then
    echo "signoff: the patches did not apply"
    exit 1
fi
if ! make spares-handoff; then
    echo "signoff: the 1.4 layout did not reach its hand-off files"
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

base_as_released() {
    local sha
    sha=$(sha256sum "$base_def" | cut -d' ' -f1)
    echo "$base_def: $sha"
    echo "release 1.3 (R24): $base_sha"
    [ "$sha" = "$base_sha" ]
}

echo "== signoff run, $jobs jobs"
options=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && options=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && options+=(--release)
signoff run signoff/langen_ffs_1g1_spares.toml -j "$jobs" --out "$out" "${options[@]}" 2>&1 | tee "$log_dir/signoff_run.log"
verdict=${PIPESTATUS[0]}

check s1g1_base_as_released base_as_released
check s1g1_utilization make spares-check-floorplan
check s1g1_utilization_case make spares-check-floorplan-case
check s1g1_clock_report make spares-clock-report
check s1g1_hold_cells make spares-check-hold-cells
check s1g1_slvt_share make spares-check-vt
check s1g1_scan_flush make spares-scan-flush
check s1g1_pool make spares-check-pool
check s1g1_units_and_four_state_reset bash build/eco/src/tests/units/run_top.sh

echo
echo "Own checks:"
printf '  %s\n' "${results[@]}"
echo "Sign-off: $(grep -o 'SIGNOFF [A-Z]*' "$log_dir/signoff_run.log" | tail -1) (exit $verdict; $out/report.json)"
[ $unlisted -eq 0 ] && [ $verdict -eq 0 ]
