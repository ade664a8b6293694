# ECO on the routed design: the last setup, hold, slew and load misses,
# repaired on extracted wires, with only the changed nets routed again

source flow/backend_common.tcl

# The routed stage to repair, and the setup slack to repair to. A
# functional ECO gives its own stage (ECO_INPUT) and may ask for a margin
# (ECO_SETUP_MARGIN, ps) on its new paths.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
load_stage $backend_dir $input_stage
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

# Macro clock lead. The tree stage sets each macro's lead over the
# registers that launch into it from placement estimates, and routing adds
# up to 20 ps to it. A macro that leads by more than lead_limit_ps at FF on
# extracted wires gets a buffer in series with its own clock buffer, of the
# size that brings the lead nearest lead_aim_ps without a later arrival at
# SS than insertion_limit_ps, so that the clock report's limits (12 ps of
# lead, 350 ps of insertion) hold with some room. The macro's clock pin is
# a heavy load, so the sizes start at x4.
set lead_limit_ps 9.0
set lead_aim_ps 5.0
set insertion_limit_ps 340.0
set lead_cells [lmap size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {string cat $size _ASAP7_75t_$clock_vt}]

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Mean FF arrival of the registers that launch into a macro
proc launching_arrival {macro} {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != clk"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            set sum [expr {$sum + [clock_arrival $start FF]}]
            incr count
        }
    }
    if {!$count} {
        error "eco: no register launches into $macro"
    }
    return [expr {$sum / $count}]
}

proc macro_leads {} {
    global macro_master
    set leads {}
    foreach macro [get_cells -filter "ref_name == $macro_master" *] {
        set name [get_full_name $macro]
        dict set leads $name [expr {[launching_arrival $name] - [clock_arrival [get_pins $name/clk] FF]}]
    }
    return $leads
}

proc leading_macros {} {
    global lead_limit_ps
    set found {}
    dict for {name lead} [macro_leads] {
        if {$lead > $lead_limit_ps} {
            lappend found $name
        }
    }
    return $found
}

# A buffer between the macro's clock pin and the net that feeds it, beside
# the pin, sized by the timing of each choice
proc delay_macro_clock {name round} {
    global lead_cells lead_aim_ps insertion_limit_ps
    set block [ord::get_db_block]
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $lead_cells 0]] "clock_macro_delay${round}_$name"]
    set delayed [odb::dbNet_create $block "clock_macro_delay${round}_net_$name"]
    $delayed setSigType CLOCK
    set box [$pin getBBox]
    set box_macro [$macro getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[$box xMin] < ([$box_macro xMin] + [$box_macro xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed

    set registers_at [launching_arrival $name]
    set best ""
    set best_score inf
    foreach cell $lead_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set lead [expr {$registers_at - [clock_arrival [get_pins $name/clk] FF]}]
        set late [clock_arrival [get_pins $name/clk] SS]
        set score [expr {abs($lead - $lead_aim_ps) + ($late > $insertion_limit_ps ? 1000 : 0)}]
        puts [format "eco: %s on the clock of %s: lead at FF %.1f ps, arrival at SS %.1f ps" $cell $name $lead $late]
        if {$score < $best_score} {
            set best $cell
            set best_score $score
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    return $best
}

proc misses {} {
    global setup_margin
    set found {}
    if {[llength [leading_macros]]} {
        lappend found "macro lead"
    }
    if {[sta::worst_slack -max -scene SS] < $setup_margin} {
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

# Gaps beside the clock buffers take fillers of their implant
lappend fill_cells FILLER_ASAP7_75t_$clock_vt FILLERxp5_ASAP7_75t_$clock_vt

for {set round 1} {$round <= $max_rounds} {incr round} {
    read_parasitics $round
    set found [misses]
    puts "eco round $round: [expr {[llength $found] ? [join $found {, }] : {nothing}}] to repair"
    if {![llength $found]} {
        break
    }

    # Repairs
    set leading [leading_macros]
    remove_fillers
    global_route -start_incremental
    set before [placement_of]
    foreach name $leading {
        set cell [delay_macro_clock $name $round]
        puts "eco round $round: $cell in series on the clock of $name"
    }
    repair_design
    repair_setup $setup_margin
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

# Macro leads at FF on the saved layout's extracted wires
set lead_report [open $backend_dir/reports/eco_macro_lead.txt w]
dict for {name lead} [macro_leads] {
    puts $lead_report [format "%s lead at FF %.1f ps" $name $lead]
}
close $lead_report
