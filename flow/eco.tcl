# ECO on the routed design: the last setup, hold, slew and load misses,
# repaired on extracted wires, with only the changed nets routed again

source flow/backend_common.tcl
load_stage $backend_dir route
read_backend_timing 1
begin_hold_list eco
set rcx_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set max_rounds 3

# The first round may take sign-off's own parasitics (ECO_SPEF_DIR holds
# SS.spef and FF.spef), so that it repairs what sign-off saw
proc read_parasitics {round} {
    global backend_dir rcx_rules timing_corners
    if {$round == 1 && [info exists ::env(ECO_SPEF_DIR)]} {
        foreach corner $timing_corners {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
        }
        return
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $backend_dir/reports/eco.spef
    read_spef $backend_dir/reports/eco.spef
}

proc misses {} {
    set found {}
    if {[sta::worst_slack -max -scene SS] < 0} {
        lappend found setup
    }
    foreach corner {SS FF} {
        if {[sta::worst_slack -min -scene $corner] < 0} {
            lappend found "hold $corner"
        }
    }
    if {[sta::max_slew_check_slack] < 0} {
        lappend found slew
    }
    if {[sta::max_capacitance_check_slack] < 0} {
        lappend found load
    }
    return $found
}

proc placement_of {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc route_detail {} {
    global min_routing_layer max_routing_layer backend_dir
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $backend_dir/reports/eco_drc.rpt
}

set fill_cells {}
foreach flavor $vt_flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}

for {set round 1} {$round <= $max_rounds} {incr round} {
    read_parasitics $round
    set found [misses]
    puts "eco round $round: [expr {[llength $found] ? [join $found {, }] : {nothing}}] to repair"
    if {![llength $found]} {
        break
    }

    # Repairs
    remove_fillers
    global_route -start_incremental
    set before [placement_of]
    repair_design
    repair_timing -setup -setup_margin 0
    set names [instance_names]
    repair_timing -hold -hold_margin 2
    record_new_buffers $names eco

    # Only new and resized cells move: the rest are locked around the
    # legalizer
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    connect_supplies

    # Nets whose cells are new, resized or moved lose their wires
    set touched 0
    set after [placement_of]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "eco round $round: wires of $touched nets removed"
    global_route -end_incremental -congestion_report_file $backend_dir/reports/eco_congestion.rpt
    route_detail

    # Fill again, and let the router clear what it touches
    filler_placement $fill_cells
    connect_supplies
    route_detail
}

# Checks. Without a round the route stage's clean count stands.
set violations [expr {$round > 1 ? [detailed_route_num_drvs] : 0}]
set antennas [check_antennas -report_file $backend_dir/reports/eco_antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    save_stage eco_failed
    error "eco: $violations routing and $antennas antenna violations left"
}
save_stage eco
read_parasitics 0
report_corner_timing eco
