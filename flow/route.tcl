# Routing: global route without overflow, repair, detailed route up to M7, fill

source flow/backend_common.tcl
load_stage $backend_dir cts
read_backend_timing 1
begin_hold_list route
set rcx_rules $platform_dir/rcx_patterns.rules

# Layers. Clock nets above the leaves keep to M5 and up, as the tree was
# estimated there.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route. It stops on overflow, so nothing below runs on a congested
# design.
global_route -congestion_report_file $backend_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global_route

# Repair on global routes, then route again around the changes
repair_design
repair_setup 5
set before [instance_names]
repair_timing -hold -hold_margin 8
record_new_buffers $before global_route
detailed_placement
check_placement
connect_supplies
global_route -congestion_report_file $backend_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global_route

# Antennas. The kit's LEF has no antenna rules and no diode cell, so this
# only bridges what a later rule set would flag.
repair_antennas -jumper_only
check_antennas -report_file $backend_dir/reports/antenna_global_route.rpt

# Detailed route
proc route_detail {} {
    global min_routing_layer max_routing_layer backend_dir
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $backend_dir/reports/route_drc.rpt
}
route_detail

# Fill every row. The router then clears whatever the fill cells touch;
# on a clean route it only checks.
set fill_cells {}
foreach flavor $vt_flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}

# Gaps beside the clock buffers take fillers of their implant
lappend fill_cells FILLER_ASAP7_75t_$clock_vt FILLERxp5_ASAP7_75t_$clock_vt
filler_placement $fill_cells
connect_supplies
check_placement
route_detail

# The abstract hides metal near a pin, so a wire that reaches its pin
# through a neighbour's clearance is routed again on its own, with the rest
# in place
set holes [pin_holes]
set intruders [pin_hole_intruders $holes]
if {[llength $intruders]} {
    puts "route: wires beside pins, routed again: $intruders"
    foreach name [lsort -unique [lmap item $intruders {lindex $item 0}]] {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    route_detail
    set intruders [pin_hole_intruders $holes]
    if {[llength $intruders]} {
        save_stage route_failed
        error "route: wires beside pins left: $intruders"
    }
}

# Checks. A route with violations is kept as route_failed and stops the flow.
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $backend_dir/reports/antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    save_stage route_failed
    error "route: $violations routing and $antennas antenna violations left"
}
save_stage route
extract_parasitics -ext_model_file $rcx_rules
write_spef $backend_dir/reports/route.spef
read_spef $backend_dir/reports/route.spef
report_corner_timing route
