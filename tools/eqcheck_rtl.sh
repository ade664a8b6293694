#!/usr/bin/env bash
# RTL against RTL: proves one RTL tree equal to another with eqcheck,
# register by register (registers: paired, mode strict).
# The golden is written from GOLDEN_DIR by gatesyn ref; the candidate is
# CANDIDATE_DIR read by Yosys (read_slang) into its one-bit cells with no
# optimisation beyond removing unused wires, assertions (not compared)
# and x (set to 0, which only narrows the candidate). opt_dff turns the
# asynchronous-load flops that read_slang writes for an asynchronous reset
# into reset flops, which eqcheck reads. Each folder holds design.json and the
# files that it names.
# Usage: [CLOCKS="clk ring_clk"] tools/eqcheck_rtl.sh TOP GOLDEN_DIR CANDIDATE_DIR OUT_DIR
# (CLOCKS: the top's clock inputs, every one of them)
set -euo pipefail

top=$1
golden=$(realpath "$2")
candidate=$(realpath "$3")
out=$4
clocks=${CLOCKS:-clk ring_clk}

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/gold" "$work/cand"
mkdir -p "$work/gold" "$work/cand"

libs=$(tclsh <<'TCL'
source flow/config.tcl
puts [join [corner_libs SS] " "]
TCL
)
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
files_of() {
    python3 -c 'import json, sys; d = sys.argv[1]; print(" ".join(d + "/" + f for f in json.load(open(d + "/design.json"))["files"]))' "$1"
}

gatesyn ref --top "$top" "${lib_args[@]}" --findings "$work/gold/findings.txt" \
    -o "$work/gold/ref.v" $(files_of "$golden") > "$work/gold.log" 2>&1

# Library cells (the clock gate) and the SRAM macro are black boxes on
# both sides
lib_reads=$(for lib in $libs; do echo "read_liberty -lib $lib"; done)
cat > "$work/cand.ys" <<YS
$lib_reads
read_slang --ignore-assertions $(files_of "$candidate") --top $top
hierarchy -top $top
proc
opt_dff -nodffe -nosdff
memory
flatten
delete t:\$check
opt_clean
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr $work/cand/cand.v
YS
yosys -q "$work/cand.ys" > "$work/cand.log" 2>&1
# eqcheck reads a structural netlist: flop outputs are plain wires
sed -i -E 's/^(\s*)reg /\1wire /' "$work/cand/cand.v"

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['gold/ref.v', 'gold/ref.v.boxes']
  - ['cand/cand.v', 'gold/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: strict
registers: paired
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
control_rule: off
budget_wall_s: 3000
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -3 run.log
python3 - <<'PY'
import json
r = json.load(open("report.json"))
reg = r.get("registers", {})
print("registers paired:", reg.get("paired"), "unpaired:", reg.get("unpaired"),
      "stores:", r.get("counted", {}).get("stores"),
      "outputs compared:", r.get("counted", {}).get("outputs_compared"))
PY
if [ $status -ne 0 ]; then
    echo "eqcheck_rtl: not proved equal (exit $status); see $work/run.log"
    exit 1
fi
echo "eqcheck_rtl: $3 equals $2 register by register"
