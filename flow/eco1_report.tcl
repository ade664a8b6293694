# Timing of one mode at SS, TT and FF on extracted wires, and utilization
# Input: REPORT_MODE, REPORT_DEF, REPORT_FILE

source flow/backend_common.tcl
set mode $::env(REPORT_MODE)
set report_file $::env(REPORT_FILE)
set timing_corners {SS TT FF}

read_corner_views
read_def $::env(REPORT_DEF)
source $platform_dir/setRC.tcl

# The mode as sign-off reads it, with scan_en held in func too
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$design_top.$mode.sdc

set spef [file rootname $report_file].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

set channel [open $report_file w]
foreach corner $timing_corners {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts $channel [format "%s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $hold]
}
puts $channel [format "%s setup_tns_ps %.1f" $mode [sta::total_negative_slack -max]]

# Utilization as the stage reports count it: cells, taps and macros over
# the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $channel [format "utilization_pct %.2f" [expr {100 * $used / $core_area}]]
puts $channel "instances_without_fill $cells"
close $channel

set paths [open [file rootname $report_file].paths.txt w]
close $paths
foreach corner $timing_corners {
    report_checks -path_delay max -scene $corner -group_path_count 3 >> [file rootname $report_file].paths.txt
    report_checks -path_delay min -scene $corner -group_path_count 3 >> [file rootname $report_file].paths.txt
}
