# Holds the placed design to the floorplan and scan targets of the flow's
# settings. Reads CHECK_DEF (default: the placed design), then sources
# CHECK_EDIT if set, a test case that spoils the design. Exits 1 on a fault.

# A routed design (CHECK_ROUTED set) holds the clock tree's SLVT cells, whose
# views come with the back end's settings, and fill, which is not counted
if {[info exists ::env(CHECK_ROUTED)]} {
    source flow/backend_common.tcl
} else {
    source flow/common.tcl
}
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/detail_place.def"}]
read_views
read_def $def_file
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
proc check {name passed detail} {
    global faults
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr faults
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Standard-cell area of a DEF's components, macros and fill left out; a
# master that the views lack or a line that doesn't parse stops the check
proc def_cell_area {file} {
    global macro_master
    set db [ord::get_db]
    set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    set area 0.0
    set count 0
    set in 0
    set lines 0
    set declared -1
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {!$in} {
            if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
                set in 1
            }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            set in 2
            break
        }
        if {[regexp {^\s*\+} $line]} {
            continue
        }
        if {![regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
            close $source
            error "$file: unparsed line in COMPONENTS: $line"
        }
        incr lines
        if {[string match FILLER* $master_name] || [string match DECAP* $master_name] || $master_name eq $macro_master} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
            close $source
            error "$file: $name has master $master_name, which the views lack"
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr count
    }
    close $source
    if {$in != 2 || $count == 0 || $lines != $declared} {
        error "$file: no complete COMPONENTS section ($lines of $declared components read)"
    }
    return $area
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set planned [expr {($cell_area_um2 + $macro_area) / $core_area}]
if {[info exists ::env(CHECK_ECO_BASE)]} {
    # An ECO on a routed database (CHECK_DEF) is held to the same figure as
    # its base release: the placed design's utilization, here that of the
    # base's placed DEF plus every cell area that the ECO added to the base's
    # final DEF (CHECK_ECO_BASE = "PLACED.def FINAL.def"; fill not counted).
    # The routed figure is printed beside it.
    lassign $::env(CHECK_ECO_BASE) base_placed base_final
    set base_areas {}
    foreach file [list $base_placed $base_final] {
        lappend base_areas [def_cell_area $file]
    }
    lassign $base_areas placed_area final_area
    set added [expr {$cell_area - $final_area}]
    set eco_placed [expr {($placed_area + $added + $macro_area) / $core_area}]
    check utilization [expr {$eco_placed <= $utilization}] \
        [format "%.2f%% placed with the ECO (base placed cells %.0f um2, ECO adds %.1f um2 to the base's %.0f um2 routed), %.2f%% routed, limit %.1f%%" \
            [expr {100 * $eco_placed}] $placed_area $added $final_area [expr {100 * $placed}] [expr {100 * $utilization}]]
} else {
    check utilization [expr {$placed <= $utilization}] \
        [format "%.1f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.1f%%" \
            [expr {100 * $placed}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]
}
check outline [expr {abs($planned - $utilization) < 0.005}] \
    [format "core %.3f x %.3f um gives %.1f%% for the planned cell area %.0f um2" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $planned}] $cell_area_um2]
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check aspect [expr {abs($ratio - $aspect_ratio) < 0.02}] [format "core %.3f to 1" $ratio]

# Macros: count, placement status, grid, overlaps
check macro_count [expr {[llength $macros] == 4 * [llength $macro_groups]}] "[llength $macros] $macro_master"
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set name [$inst getName]
    set inside [expr {$x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 - 1e-6 && $y1 <= $core_y1 + 1e-6}]
    set on_grid 1
    foreach steps [list [expr {($x0 - $core_x0) / 0.054}] [expr {($y0 - $core_y0) / 0.27}] [expr {$y0 / 0.048}]] {
        if {abs($steps - round($steps)) > 1e-3} {
            set on_grid 0
        }
    }
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$on_grid || !$fixed} {
        check macro_legal 0 "$name at ($x0, $y0) [$inst getPlacementStatus], inside $inside, on grid $on_grid"
    }
    lappend boxes [list $x0 $y0 $x1 $y1 $name [$inst getOrient]]
}
set boxes [lsort -real -index 0 $boxes]
set overlaps 0
for {set index 1} {$index < [llength $boxes]} {incr index} {
    if {[lindex $boxes $index 0] < [lindex $boxes [expr {$index - 1}] 2] - 1e-6} {
        incr overlaps
    }
}
check macro_legal [expr {$overlaps == 0}] "$overlaps overlaps; unless listed above, every macro is fixed inside the core, on sites and rows, with its M4 pins on tracks"

# Order and orientation, west to east, as the macro_order setting gives it
set expected [lsearch -all -inline -not $macro_order island]
set order_faults {}
set index 0
foreach box $boxes key $expected {
    set name [lindex $box 4]
    regexp {^([a-z]+)(\d)$} $key -> group number
    regexp {(\d+)\D*$} $name -> found_number
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {![string match -nocase *$group* $name] || [scan $found_number %d] != $number || [lindex $box 5] ne $orient} {
        lappend order_faults "$key is $name [lindex $box 5], want $orient"
    }
    incr index
}
check macro_order [expr {![llength $order_faults]}] \
    [expr {[llength $order_faults] ? [join $order_faults "; "] : "[join $expected { }], pairs MY then R0"}]

# Channels inside pairs, backs a small gap apart between pairs, the island
set channels {}
set gaps {}
for {set index 0} {$index + 1 < [llength $boxes]} {incr index} {
    set gap [expr {[lindex $boxes [expr {$index + 1}] 0] - [lindex $boxes $index 2]}]
    if {$index % 2 == 0} {
        lappend channels $gap
    } else {
        lappend gaps $gap
    }
}
set island_index [expr {[lsearch $macro_order island] / 2 - 1}]
set island [lindex $gaps $island_index]
set backs [lreplace $gaps $island_index $island_index]
check channels [expr {[tcl::mathfunc::min {*}$channels] >= $min_channel_um}] \
    [format "%.3f to %.3f um, least %.1f um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $min_channel_um]
check island [expr {$island >= $island_min_um && $island <= $island_max_um}] \
    [format "%.3f um, range %.0f to %.0f um" $island $island_min_um $island_max_um]
check macro_backs [expr {[tcl::mathfunc::max {*}$backs] < $macro_back_gap_um + 0.054 &&
                         [tcl::mathfunc::min {*}$backs] >= $macro_back_gap_um - 0.001}] \
    [format "pairs stand back to back, %.3f to %.3f um apart" \
        [tcl::mathfunc::min {*}$backs] [tcl::mathfunc::max {*}$backs]]
set west_gap [expr {[lindex $boxes 0 0] - $core_x0}]
set east_gap [expr {$core_x1 - [lindex $boxes end 2]}]
check macro_ends [expr {$west_gap < 0.054 && $east_gap < 0.054}] \
    [format "row flush with the core edges (%.3f and %.3f um)" $west_gap $east_gap]

# Keep-out: no standard cell over a macro or in its halo above and below
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach macro $boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 + $macro_halo_y_um && $y1 > $my0 - $macro_halo_y_um} {
            incr intruders
        }
    }
}
check keep_out [expr {$intruders == 0}] "$intruders cells over a macro or within $macro_halo_y_um um above or below"

# Pin sides
proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] [[$shape getTechLayer] getName]]
        }
    }
    return {}
}
proc side {box} {
    global die_x1 die_y1
    lassign $box x0 y0 x1 y1
    if {$y1 >= $die_y1 - 1e-3} { return north }
    if {$y0 <= 1e-3} { return south }
    if {$x0 <= 1e-3} { return west }
    if {$x1 >= $die_x1 - 1e-3} { return east }
    return inside
}
set side_faults {}
set unplaced {}
foreach {patterns want} [list $north_pins north $south_pins south $west_ring_pins west $west_scan_pins west clk north] {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set box [pin_box $name]
        if {![llength $box]} {
            lappend unplaced $name
        } elseif {[side $box] ne $want} {
            lappend side_faults "$name on [side $box]"
        }
    }
}
check pin_sides [expr {![llength $side_faults] && ![llength $unplaced]}] \
    [expr {[llength $side_faults] || [llength $unplaced] ? "[join $side_faults {, }] unplaced: $unplaced" : "tgt_* and rst_n north, phs_* south, ring, rst_ring_n and scan west"}]
lassign [pin_box clk] x0 y0 x1 y1
set clk_x [expr {($x0 + $x1) / 2}]
check clock_pin [expr {abs($clk_x - $die_x1 / 2) <= 1.0}] [format "clk at x %.3f um, middle %.3f um" $clk_x [expr {$die_x1 / 2}]]
set spread_faults {}
foreach {patterns span} [list $north_pins $north_pin_span_um $south_pins $south_pin_span_um] {
    foreach port [get_ports $patterns] {
        lassign [pin_box [get_full_name $port]] x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $die_x1 / 2) > $span / 2 + 0.5} {
            lappend spread_faults [get_full_name $port]
        }
    }
}
check pin_middle [expr {![llength $spread_faults]}] \
    [expr {[llength $spread_faults] ? "off the middle: [join $spread_faults {, }]" : "target and phase pins over the island"}]

# Routing layers: pins, supply wires and any signal wire on M1 to M7
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [lindex [pin_box [$bterm getName]] 4]
    }
}
check routing_layers [expr {![llength $high] && $max_routing_layer eq "M7"}] \
    [expr {[llength $high] ? "above $max_routing_layer: [lsort -unique $high]" : "pins and supply wires on M1 to $max_routing_layer"}]
check supply_pins [expr {[llength $supply_pins] == 2 && [lsort -unique $supply_pins] eq "M7"}] "supply pins on [lsort -unique $supply_pins]"

# Supply pins: every cell on VDD and VSS
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supplies [expr {![llength $open_supplies]}] \
    [expr {[llength $open_supplies] ? "[llength $open_supplies] open, such as [lrange $open_supplies 0 4]" : "every cell on VDD and VSS"}]

# Scan flops. Spare flops (spare_*) stay off the chains with their scan
# pins tied until a change stitches one in; the pool check holds them. A
# spare whose SE is no longer on a tie of its pool is a scan flop.
set scan_flops {}
set spare_flops 0
foreach inst $cells {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set scan_enable [[$inst findITerm SE] getNet]
    if {[string match spare_* [$inst getName]] &&
        ($scan_enable eq "NULL" || [string match spare_* [$scan_enable getName]])} {
        incr spare_flops
    } else {
        dict set scan_flops [$inst getName] 1
    }
}
if {$spare_flops} {
    puts "note: $spare_flops spare scan flops left out of the scan checks"
}

# A buffer or inverter: one signal input and one output
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan enable: a buffer tree from the port to every SE pin
set tree_nets [list [[$block findBTerm $scan_en_port] getNet]]
set se_pins 0
set widest 0
set levels 0
while {[llength $tree_nets]} {
    incr levels
    set next {}
    foreach net $tree_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
                incr se_pins
            } elseif {[is_repeater [$inst getMaster]]} {
                lappend next [[$inst getFirstOutput] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set tree_nets $next
}
check scan_enable [expr {$se_pins == [dict size $scan_flops] && $widest <= $scan_en_max_fanout}] \
    "$se_pins of [dict size $scan_flops] SE pins in $levels levels, widest net $widest loads, limit $scan_en_max_fanout"

# Scan chains: follow each scan_in through SI pins, buffers and inverters to
# its scan_out
proc next_stage {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater [$inst getMaster]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}
set clock_of {}
foreach clock [list $core_clock $ring_clock] {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set sync_owners [module_instances $scan_no_end_modules]
set visited {}
set lengths {}
set chain_faults {}
for {set index 0} {$index <= $core_chains} {incr index} {
    set want [expr {$index < $core_chains ? $core_clock : $ring_clock}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing or open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set clocks {}
    while 1 {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index branches or stops after $length flops ([llength $next] next stages)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                lappend chain_faults "chain $index ends on $item"
            }
            break
        }
        set name [$item getName]
        if {[dict exists $visited $name]} {
            lappend chain_faults "chain $index meets $name twice"
            break
        }
        dict set visited $name 1
        incr length
        set last $item
        set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
        dict set clocks $clock 1
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index stops at $name"
            break
        }
    }
    if {[dict keys $clocks] ne $want} {
        lappend chain_faults "chain $index clocks [dict keys $clocks], want $want"
    }
    if {$last ne "" && [kept_owner [$last getName] $sync_owners] ne ""} {
        lappend chain_faults "chain $index ends on synchronizer flop [$last getName]"
    }
    lappend lengths $length
}
set stray [expr {[dict size $scan_flops] - [dict size $visited]}]
check scan_chains [expr {![llength $chain_faults] && $stray == 0}] \
    [expr {[llength $chain_faults] || $stray ? "[join $chain_faults {; }]; $stray scan flops on no chain" : "[llength $lengths] chains, [dict size $visited] flops, lengths $lengths"}]
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
check scan_balance [expr {[llength $core_lengths] == $core_chains && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "core chains $core_lengths"

puts [expr {$faults ? "check_floorplan: $faults faults" : "check_floorplan: all passed"}]
exit [expr {$faults ? 1 : 0}]
