# Clock tree: a trunk along the north band, taps over the macro channels
# and the island, macros hung on the register tree

source flow/backend_common.tcl
load_stage $build_dir $placed_stage
read_backend_timing 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
begin_hold_list cts

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    return [string match ICG* [master_of $inst]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro row. Channels are the gaps between macros, the island the widest.
set macros {}
set macro_top 0
set macro_bottom inf
foreach inst [$block getInsts] {
    if {[master_of $inst] eq $macro_master} {
        set box [$inst getBBox]
        lappend macros [list $inst [$box xMin] [$box xMax]]
        set macro_top [expr {max($macro_top, [$box yMax])}]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    }
}
set macros [lsort -integer -index 1 $macros]
set gaps {}
for {set index 1} {$index < [llength $macros]} {incr index} {
    set x0 [lindex $macros $index-1 2]
    set x1 [lindex $macros $index 1]
    if {$x1 - $x0 > $dbu} {
        lappend gaps [list $x0 $x1]
    }
}
set widest [lindex [lsort -integer -decreasing -index 0 [lmap gap $gaps {
    list [expr {[lindex $gap 1] - [lindex $gap 0]}] {*}$gap
}]] 0]
lassign [lrange $widest 1 2] island_x0 island_x1
set columns [dict create island [list $island_x0 $island_x1]]
foreach gap $gaps {
    if {[lindex $gap 0] != $island_x0} {
        dict set columns channel[expr {[dict size $columns] - 1}] $gap
    }
}
if {[dict size $columns] - 1 != [llength $macros] / 2} {
    error "cts: [expr {[dict size $columns] - 1}] channels for [llength $macros] macros"
}

# Regions: a column (the island by its span, else the nearest channel) and
# a band (north of the macro row, beside it, south of it)
proc region_of {inst} {
    global columns island_x0 island_x1 macro_top macro_bottom
    lassign [centre $inst] x y
    set column island
    if {$x < $island_x0 || $x > $island_x1} {
        set best_distance inf
        dict for {name span} $columns {
            set distance [expr {abs($x - ([lindex $span 0] + [lindex $span 1]) / 2)}]
            if {$name ne "island" && $distance < $best_distance} {
                set column $name
                set best_distance $distance
            }
        }
    }
    set band [expr {$y > $macro_top ? "north" : ($y < $macro_bottom ? "south" : "row")}]
    return ${column}_$band
}

# A region's tap stands at its column's centre: on the trunk for the north
# band, at the channel's top (the island's middle) for the row, and just
# under the macro row for the south band
proc tap_place {region} {
    global columns macro_top macro_bottom dbu
    regexp {^(.*)_(north|row|south)$} $region -> column band
    lassign [dict get $columns $column] x0 x1
    set x [expr {($x0 + $x1) / 2}]
    switch $band {
        north {set y [expr {$macro_top + $dbu}]}
        south {set y [expr {$macro_bottom - $dbu}]}
        row {set y [expr {$column eq "island" ? ($macro_top + $macro_bottom) / 2 : $macro_top - 2 * $dbu}]}
    }
    return [list $x $y]
}

# Clock gates: a copy in each region that holds its registers or macros,
# placed at the region's tap, so that no gated branch crosses the die.
# Fewer than min_gate_sinks registers stay with the main copy. The copies
# hang on the trunk directly; a tap buffer serves the ungated registers.
set min_gate_sinks 8
set root_net [[$block findBTerm clk] getNet]
set tap_loads {}
set gates {}
set macro_regions {}
foreach load [loads_of $root_net] {
    set inst [$load getInst]
    if {[master_of $inst] eq $macro_master} {
        dict set macro_regions [$inst getName] [region_of $inst]
        continue
    }
    if {![is_clock_gate $inst]} {
        dict lappend tap_loads [region_of $inst] $load
        continue
    }
    set gclk_net [[$inst findITerm GCLK] getNet]
    set by_region {}
    foreach gated [loads_of $gclk_net] {
        if {[is_clock_gate [$gated getInst]]} {
            error "cts: clock gate [$inst getName] drives another gate"
        }
        dict lappend by_region [region_of [$gated getInst]] $gated
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {region pins} $by_region {
        list $region [llength $pins]
    }]]
    lappend gates [list [lindex $ranked 0 0] $inst]
    foreach entry [lrange $ranked 1 end] {
        lassign $entry region count
        set has_macro 0
        foreach gated [dict get $by_region $region] {
            if {[master_of [$gated getInst]] eq $macro_master} {
                set has_macro 1
            }
        }
        if {$count < $min_gate_sinks && !$has_macro} {
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $name] connect [$iterm getNet]
            }
        }
        [$copy findITerm CLK] connect $root_net
        set copy_net [odb::dbNet_create $block "[$gclk_net getName]_$region"]
        [$copy findITerm GCLK] connect $copy_net
        foreach gated [dict get $by_region $region] {
            $gated disconnect
            $gated connect $copy_net
        }
        lappend gates [list $region $copy]
    }
}
foreach entry $gates {
    lassign $entry region gate
    lassign [tap_place $region] x y
    $gate setLocation $x [expr {$y - $dbu}]
    $gate setPlacementStatus PLACED
}

set tap_cell BUFx12f_ASAP7_75t_$clock_vt
dict for {region macro_region} $macro_regions {
    if {![dict exists $tap_loads $macro_region]} {
        dict set tap_loads $macro_region {}
    }
}
dict for {region loads} $tap_loads {
    lassign [tap_place $region] x y
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] clock_tap_$region]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $root_net
    set tap_net [odb::dbNet_create $block clock_tap_net_$region]
    [$tap findITerm Y] connect $tap_net
    foreach load $loads {
        $load disconnect
        $load connect $tap_net
    }
}
puts "cts: [dict size $tap_loads] taps, [llength $gates] clock gates"

# Macro clock pins come off the tree builder, which would put them on a
# tree of their own, and go back on their region's register tree after it:
# the gate copy's net for a gated macro, else the region's tap net.
set macro_nets {}
foreach item $macros {
    set inst [lindex $item 0]
    set pin [$inst findITerm clk]
    if {[dict exists $macro_regions [$inst getName]]} {
        set net [$block findNet clock_tap_net_[dict get $macro_regions [$inst getName]]]
    } else {
        set net [$pin getNet]
    }
    dict set macro_nets [$inst getName] $net
    $pin disconnect
}

connect_supplies
detailed_placement

# Tree. The builder keeps the taps and gates and balances every branch
# behind them. ring_clk gets its own small tree in the same call. With a
# skew limit of 0 it spends no skew on purpose, and the timing repairs
# below leave the tree alone; a limit above 0 lets them trade it.
# Every buffer of the tree is SLVT. In LVT the tree's eight to nine levels
# of buffers, which balance the island's 30,000 registers against the
# channels, took 298 to 347 ps at SS against the 350 ps limit (run R07);
# the SLVT buffers are faster by about a quarter at SS, and they are about
# 1,000 cells of the 28% SLVT budget. Repairs keep to LVT and RVT.
unset_dont_use [get_lib_cells BUF*_ASAP7_75t_$clock_vt]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_$clock_vt \
    -buf_list [lmap size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {string cat $size _ASAP7_75t_$clock_vt}] \
    -max_slew 50 \
    -max_skew 0
report_cts -out_file $backend_dir/reports/cts.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Leaf buffers of the tree below a net: buffers whose output reaches a
# register clock pin directly
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[string match BUF* [master_of $inst]]} {
                set out [[$inst findITerm Y] getNet]
                lappend pending $out
                foreach sink [loads_of $out] {
                    if {![string match BUF* [master_of [$sink getInst]]]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

# Each macro hangs on the register tree near its clock pin through a
# buffer of its own. Place and size set its lead over the registers that
# launch into it, which may be 0 to 12 ps at FF (aim 6 ps). The search
# climbs up to four levels but never past a clock gate, so a gated macro
# stays behind its gate and an ungated one on the ungated trunk.
set lead_cells [lmap size {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {string cat $size _ASAP7_75t_$clock_vt}]
set lead_aim 6.0

proc hang_macro {buffer net cell} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
}

proc mean_arrival {pins corner} {
    if {![llength $pins]} {
        return 0.0
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Macro by macro: the tree nets above the leaf buffer nearest its clock
# pin, the registers that launch into it and a buffer of its own
set hangings {}
foreach item $macros {
    set inst [lindex $item 0]
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves [dict get $macro_nets $name]] {
        lassign [centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # Without a leaf below, the net itself is the leaf level (a tap that
    # drives its registers directly)
    set ancestors {}
    set driver $best
    if {$best eq ""} {
        set net [dict get $macro_nets $name]
        lappend ancestors $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    while {$driver ne "" && [string match BUF* [master_of $driver]] && [llength $ancestors] < 4} {
        set net [[$driver findITerm A] getNet]
        lappend ancestors $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }

    set inputs {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_name $input] ne "clk"} {
            lappend inputs $input
        }
    }
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend registers $start
        }
    }
    if {![llength $registers]} {
        error "cts: no register launches into $name"
    }

    # An even sample of them keeps the search quick
    set step [expr {max(1, [llength $registers] / 24)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend sample [lindex $registers $index]
    }

    dict set hangings $name [list $pin $ancestors $registers $sample $pin_x $pin_y]
}

dict for {name hanging} $hangings {
    lassign $hanging pin ancestors registers sample pin_x pin_y

    # The buffer stands in the channel beside the pin, on the side away
    # from the macro, and is legalized before the search times it
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt] "clock_macro_$name"]
    lassign [centre [$block findInst $name]] macro_x
    set buffer_x [expr {$pin_x > $macro_x ? $pin_x + $dbu / 2 : $pin_x - 2 * $dbu}]
    $buffer setLocation $buffer_x [expr {$pin_y - $dbu}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "clock_macro_net_$name"]
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    hang_macro $buffer [lindex $ancestors 0] BUFx4_ASAP7_75t_$clock_vt
    dict set buffers $name $buffer
}
detailed_placement

# A choice may not delay by over lead_shift_limit the macro's registers or
# the registers below the net it hangs on (a macro's pin and wire on a
# trunk net slow everything behind that net), and a macro clocked after its
# registers at SS costs twice its lag. A second pass goes over them all
# again, since each macro's load moves its neighbours' leads.
set lead_shift_limit 5.0

proc registers_below {net count} {
    set found {}
    set pending [list $net]
    while {[llength $pending] && [llength $found] < $count} {
        set pending [lassign $pending net]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[string match BUF* [master_of $inst]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_clock_gate $inst]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[llength $found] < $count} {
                set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/[[$load getMTerm] getName]]
                if {[llength $pin] && [get_property $pin is_register_clock]} {
                    lappend found $pin
                }
            }
        }
    }
    return $found
}

set choices {}
foreach pass {1 2} {
    dict for {name hanging} $hangings {
        lassign $hanging pin ancestors registers sample
        set buffer [dict get $buffers $name]
        set sta_pin [get_pins [get_full_name [get_cells $name]]/clk]

        # Arrivals with this macro off the tree
        [$buffer findITerm A] disconnect
        set baseline [mean_arrival $sample FF]
        set below {}
        foreach net $ancestors {
            set pins [registers_below $net 16]
            dict set below [$net getName] [list $pins [mean_arrival $pins FF]]
        }

        set best_choice ""
        set best_score inf
        foreach net $ancestors {
            lassign [dict get $below [$net getName]] pins before
            foreach cell $lead_cells {
                hang_macro $buffer $net $cell
                set registers_at [mean_arrival $sample FF]
                set lead [expr {$registers_at - [clock_arrival $sta_pin FF]}]
                set lead_ss [expr {[mean_arrival $sample SS] - [clock_arrival $sta_pin SS]}]
                set shift [expr {max($registers_at - $baseline, [mean_arrival $pins FF] - $before)}]
                set score [expr {abs($lead - $lead_aim) + 2 * max(0.0, -$lead_ss)
                    + ($shift > $lead_shift_limit ? 1000 + $shift : 0)}]
                if {$score < $best_score} {
                    set best_choice [list $net $cell $lead]
                    set best_score $score
                }
            }
        }
        hang_macro $buffer {*}[lrange $best_choice 0 1]
        dict set choices $name $best_choice
    }
}

set lead_report [open $backend_dir/reports/cts_macro_lead.txt w]
dict for {name hanging} $hangings {
    lassign $hanging pin ancestors registers
    lassign [dict get $choices $name] net cell lead
    puts $lead_report [format "%s %s on %s: %d launching registers, lead at FF %.1f ps" \
        $name $cell [$net getName] [llength $registers] $lead]
}
close $lead_report
connect_supplies
detailed_placement

# The repairs below would resize and move clock cells and undo the
# balance, so every cell of both trees is kept as built
set tree_cells {}
foreach port {clk ring_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[string match BUF* [master_of $inst]]} {
                lappend tree_cells [$inst getName]
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_clock_gate $inst]} {
                lappend tree_cells [$inst getName]
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
}
set_dont_touch [get_cells $tree_cells]
puts "cts: [llength $tree_cells] clock tree cells kept as built"

# Timing with the tree: port delays now count from the mean arrival
read_backend_timing 1
estimate_parasitics -placement
repair_design
repair_setup 10

# Hold at SS and FF, with room for what routing changes
set before [instance_names]
repair_timing -hold -hold_margin 10
record_new_buffers $before cts
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_timing cts
save_stage cts
