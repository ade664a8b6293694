#!/bin/bash
# Lint and unit benches of the top-level RTL (ingest, banks, ring and
# sequencer), and the whole-top smoke test. Exits non-zero on any failure.
set -u
cd "$(dirname "$0")/../.."
out=build/top/units
mkdir -p "$out"
passed=0
failed=0

pkg=rtl/ffs_pkg.sv
rtl_files="$pkg $(ls rtl/*.sv | grep -v ffs_pkg.sv)"
sim_models="tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
verilate="verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4"

result() {
  if [ "$2" = 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# Run a bench binary; it passes only if it prints UNIT PASS and no error
run_bench() {
  local name=$1
  shift
  local status=0
  "$@" > "$out/$name.log" 2>&1 || status=1
  grep -q "UNIT PASS" "$out/$name.log" || status=1
  ! grep -qE "UNIT FAIL|%Error|Assertion failed|ProcAssertFail" "$out/$name.log" || status=1
  result "$name" $status
}

build() {
  local name=$1
  local top=$2
  shift 2
  rm -rf "$out/$name"
  $verilate --top-module "$top" -Mdir "$out/$name" -o "$top" "$@" > "$out/$name.build.log" 2>&1
}

# Lint of the whole top with every warning. Warnings in the units' own files
# and the package are left to their owners; any in the files below fail.
own="ffs_sync ffs_reset_sync ffs_clock_gate ffs_sram ffs_bank ffs_log ffs_ingest ffs_ring ffs_seq langen_ffs"
# Verilator exits 1 when it only warns; any other failure, or no run, fails here.
lint_status=0
verilator --lint-only -Wall --top-module langen_ffs $rtl_files $sim_models > "$out/lint_wall.log" 2>&1 || lint_status=$?
if [ "$lint_status" != 0 ] && ! grep -q "^%Error: Exiting due to [0-9]* warning(s)$" "$out/lint_wall.log"; then
  lint_status=1
elif grep "^%Error" "$out/lint_wall.log" | grep -vq "^%Error: Exiting due to [0-9]* warning(s)$"; then
  lint_status=1
else
  lint_status=0
fi
result "lint -Wall compiles" $lint_status
for module in $own; do
  ! grep -E "^%(Warning|Error)[^:]*: rtl/$module\.sv:" "$out/lint_wall.log"
  result "lint -Wall $module" $?
done

# Model vectors for the log conversion
python3 tests/units/log_vectors.py "$out" > "$out/vectors.log" 2>&1
result "model vectors" $?

build ingest ingest_tb $pkg rtl/ffs_log.sv rtl/ffs_ingest.sv rtl/ffs_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  tests/units/ingest_tb.sv
run_bench ingest_tb "$out/ingest/ingest_tb" "+vectors=$out"

for far in 1 0; do
  build "bank$far" bank_tb "-GFAR=$far" rtl/ffs_sram.sv rtl/ffs_bank.sv tb/fakeram_256x128.sv tests/units/bank_tb.sv
  run_bench "bank_tb FAR=$far" "$out/bank$far/bank_tb"
done

build control control_tb $pkg rtl/ffs_sync.sv rtl/ffs_reset_sync.sv rtl/ffs_ring.sv rtl/ffs_seq.sv \
  tests/units/control_tb.sv
run_bench control_tb "$out/control/control_tb"

# Whole top: the smoke test on the smooth case, and the four-state reset check
build smoke smoke_tb $rtl_files $sim_models tests/units/smoke_tb.sv
run_bench smoke_tb "$out/smoke/smoke_tb" +case=smooth
printf '%s\n' $rtl_files $sim_models tests/units/reset_tb.sv > "$out/reset_tb.f"
run_bench reset_tb tools/four_state.sh "$out/reset_tb.f" reset_tb

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
