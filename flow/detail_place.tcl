# Port buffers, repair of slew, load and fanout (the scan_en tree among
# them), then legal placement

source flow/common.tcl
load_checkpoint scan_stitch
read_timing_setup
estimate_parasitics -placement

buffer_ports
repair_design
foreach tie [get_lib_cells {*/TIEHI* */TIELO*}] {
    set output [expr {[string match TIEHI* [get_name $tie]] ? "H" : "L"}]
    repair_tie_fanout [get_name [get_property $tie library]]/[get_name $tie]/$output
}
connect_supplies
require_constrained

detailed_placement
optimize_mirroring
check_placement
report_stage detail_place

save_checkpoint detail_place
