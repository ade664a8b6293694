# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC [-I DIR ..] RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set include_dirs {}
set rtl_files {}
for {set index 2} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-I"} {
        incr index
        lappend include_dirs [lindex $argv $index]
    } else {
        lappend rtl_files $word
    }
}
source flow/config.tcl
file mkdir $out_dir
set_thread_count $threads

# Libraries, macro last (the first sets the units)
foreach lib [corner_libs $synth_corner] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs $macro_lef

# Registers as written, never their complement, so that sign-off and eqcheck
# pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The synchronizer modules stay modules in the hierarchical netlist, where
# the flow finds their instances
set_keep_hierarchy {*}$scan_excluded_modules {*}$scan_no_end_modules

# Design
set rtl_options {}
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
read_rtl -top $design_top {*}$rtl_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat $out_dir/$design_top.v
write_netlist $out_dir/$design_top.hier.v
