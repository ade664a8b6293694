# Timing view of one corner (VIEW_CORNER), and at SS the abstract and
# parasitics. One corner a session, because with several loaded the fast
# view takes the slow clock-to-output.

source flow/backend_common.tcl
set corner $::env(VIEW_CORNER)
set handoff $backend_dir/handoff
file mkdir $handoff

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $backend_dir/final.def

# The model would count the clock port's driving cell into every arc, so
# the constraints are read without set_driving_cell.
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set view_sdc $backend_dir/reports/views_$corner.sdc
set copy [open $view_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl

set spef $backend_dir/reports/views_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design_top}_$corner $handoff/${design_top}_$corner.lib
if {$corner eq "SS"} {
    file copy -force $spef $handoff/$design_top.spef
    write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
}
