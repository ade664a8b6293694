#!/bin/sh
# Unit benches of the warper, resampler and phase output (P1, P5, P6).
# Exits non-zero on any lint message, mismatch or failed assertion.
set -eu
cd "$(dirname "$0")/../.."

out=build/p1
mkdir -p "$out"
python3 tests/units/p1_vectors.py "$out" > "$out/vectors.txt"

rtl="rtl/ffs_pkg.sv rtl/ffs_warp_fifo.sv rtl/ffs_warp.sv rtl/ffs_resample.sv rtl/ffs_phase.sv"
models="tests/units/height_bank_model.sv tests/units/target_bank_model.sv"

# lint
for top in ffs_warp ffs_resample ffs_phase; do
    verilator --lint-only --quiet -Wall tests/units/p1_lint.vlt $rtl --top-module "$top"
done

# build
for bench in p1 p5 p6; do
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 8 \
        --top-module "ffs_${bench}_tb" -Mdir "$out/obj_$bench" -o "ffs_${bench}_tb" \
        $rtl $models "tests/units/ffs_${bench}_tb.sv" > "$out/build_$bench.log" 2>&1
done

# run
failed=0
run() {
    bench=$1
    shift
    name=$(echo "$bench $*" | tr -c 'a-z0-9_\n' '_')
    log="$out/$name.log"
    if "$out/obj_$bench/ffs_${bench}_tb" "$@" > "$log" 2>&1 && grep -q "PASS" "$log" && ! grep -q -E "FAIL|%Error" "$log"; then
        echo "pass $bench $*"
    else
        echo "FAIL $bench $* (see $log)"
        failed=1
    fi
}

run p1 +gate_pct=0
run p1 +gate_pct=30 +verilator+seed+1
run p1 +gate_pct=90 +verilator+seed+2
run p5 +gap_pct=0
run p5 +gap_pct=50 +verilator+seed+3
run p6 +hold_pct=0
run p6 +hold_pct=50 +verilator+seed+4
run p6 +hold_pct=90 +verilator+seed+5

grep -h -E "^p1_.*cycles" "$out/p1__gate_pct_0.log" || true
exit $failed
