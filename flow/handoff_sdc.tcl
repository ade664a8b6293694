# Constraints of one mode (SDC_MODE) as the routed block resolves them. The
# port budgets are tied to the register whose clock arrival, on extracted
# wires, is nearest the mean at both SS and FF.

source flow/backend_common.tcl
set mode $::env(SDC_MODE)
set handoff $backend_dir/handoff
file mkdir $handoff

read_corner_views
read_def $backend_dir/final.def
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The mode as sign-off reads it. Without SIGNOFF_MODE the SDC gives the
# flow's variant, which leaves scan_en free in func.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$sdc_name.$mode.sdc
write_sdc $handoff/$design_top.$mode.sdc
