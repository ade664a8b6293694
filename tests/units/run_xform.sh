#!/bin/sh
# Unit bench of the transform engine and the divider: writes the cases from
# the reference model, builds the bench and exits non-zero on a mismatch.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xform
mkdir -p "$out"
python3 "$root/tests/units/ffs_xform_cases.py" "$out/cases"
verilator --lint-only -Wall "$root/tests/units/ffs_xform_lint.vlt" \
  --top-module ffs_xform "$root/rtl/ffs_pkg.sv" "$root"/rtl/ffs_xform*.sv \
  "$root/rtl/ffs_divide.sv" > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; exit 1; }
verilator --lint-only -Wall "$root/tests/units/ffs_xform_lint.vlt" \
  --top-module ffs_divide "$root/rtl/ffs_pkg.sv" "$root/rtl/ffs_divide.sv" \
  >> "$out/lint.log" 2>&1 || { cat "$out/lint.log"; exit 1; }
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module ffs_xform_tb -Mdir "$out/obj" -o ffs_xform_tb \
  "$root/rtl/ffs_pkg.sv" "$root"/rtl/ffs_xform*.sv "$root/rtl/ffs_divide.sv" \
  "$root/tests/units/ffs_xform_tb_bank.sv" "$root/tests/units/ffs_xform_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/ffs_xform_tb" +cases="$out/cases" | tee "$out/run.log"
grep -q '^XFORM PASS' "$out/run.log"
