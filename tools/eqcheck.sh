#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL: eqcheck, against a
# reference that gatesyn writes from the RTL.
# Usage: tools/eqcheck.sh NETLIST STAGES_DIR OUT_DIR
# DESIGN_JSON names another design.json, such as a patched copy's.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
out=$3
top=langen_ffs

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/ref" "$work/net" "$work/st"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/st"

# A netlist from the clock tree on also holds the tree's SLVT buffers
# (WITH_CLOCK_VT=1)
libs=$(WITH_CLOCK_VT=${WITH_CLOCK_VT:-0} tclsh <<'TCL'
source flow/config.tcl
if {$::env(WITH_CLOCK_VT)} {
    lappend lib_flavors $clock_vt
}
puts [join [corner_libs SS] " "]
TCL
)
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")

# Scan is compared in functional mode: scan_en held low, and the scan
# outputs, which the RTL ties low, taken off both sides.
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\n\s*output\s+\[8:0\]\s+scan_out;", "\n wire [8:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['st']
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "eqcheck: not proved equal (exit $status); see $work/run.log"
    exit 1
fi
echo "eqcheck: placed netlist equals the RTL"
