# Constraints of one mode (SDC_MODE) as the routed block resolves them, with
# the port budgets tied to its own clock pins

source flow/backend_common.tcl
set mode $::env(SDC_MODE)
set handoff $backend_dir/handoff
file mkdir $handoff

read_views
read_def $backend_dir/final.def
set ::clock_tree_built 1
read_sdc constraints/$design_top.$mode.sdc
write_sdc $handoff/$design_top.$mode.sdc
