# Times a finished layout at a grade's constraints, as the grade's plan reads
# it: setup at SS in functional mode (the sign-off variant, scan_en held low)
# on the layout's own SS parasitics. Input: PROBE_DIR (a back-end folder with
# final.odb and handoff/langen_ffs_SS.spef; default build/eco/backend, release
# 1.2) and FLOW_GRADE for the constraints; PROBE_PERIOD (ps), if set, times
# the part's constraints at that core period instead. Writes to PROBE_OUT:
#   summary.txt   worst slack and TNS, and the worst path to and from the
#                 macros and each port group
#   failing.tsv   the worst late path of each register that misses, with
#                 where its time goes (launch, logic, buffers, wire, skew)
#   paths.json    the worst path of each endpoint that misses, pin by pin

source flow/backend_common.tcl
set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "build/eco/backend"}]
set out [expr {[info exists ::env(PROBE_OUT)] ? $::env(PROBE_OUT) : "build/g1g1/probe"}]
file mkdir $out
set timing_corners {SS}
read_corner_views
read_db $probe_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
if {[info exists ::env(PROBE_PERIOD)]} {
    set ::langen_clk_period $::env(PROBE_PERIOD)
    set func_sdc constraints/$design_top.func.sdc
}
read_sdc $func_sdc
read_spef $probe_dir/handoff/${design_top}_SS.spef

set summary [open $out/summary.txt w]
puts $summary "layout $probe_dir/final.odb"
puts $summary "constraints $func_sdc[expr {[info exists ::langen_clk_period] ? " at $::langen_clk_period ps" : ""}]"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
set macros [get_cells -filter "ref_name == $macro_master" *]
proc worst {label args} {
    global summary
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        error "probe: no path $label"
    }
    set end [lindex $ends 0]
    puts $summary [format "%s %.1f at %s" $label [expr {1e12 * [$end slack]}] [get_full_name [[$end vertex] pin]]]
}
worst from_macros -from $macros
worst to_macros -to $macros
worst from_tgt_inputs -from [get_ports -filter "direction == input" tgt_*]
worst to_tgt_outputs -to [get_ports -filter "direction == output" tgt_*]
worst from_phs_inputs -from [get_ports -filter "direction == input" phs_*]
worst to_phs_outputs -to [get_ports -filter "direction == output" phs_*]
close $summary
report_failing_paths -format tsv -file $out/failing.tsv
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format json > $out/paths.json
