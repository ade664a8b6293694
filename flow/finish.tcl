# Final database and netlist

source flow/backend_common.tcl
load_stage $backend_dir eco
set handoff $backend_dir/handoff
file mkdir $handoff

check_placement
connect_supplies
save_stage final

# Logical netlist: taps, fill and decap stay in the DEF and GDS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design_top.v
