# Functional ECO: the patch netlist edited into the 1.1 final database

source flow/backend_common.tcl
set base_dir $::env(ECO_BASE)
load_stage $base_dir final
read_backend_timing 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $backend_dir/eco1_edits.tcl

set record [open $backend_dir/reports/eco1_edits.txt w]

# The 1.1 cells: master and place
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Names and masters
foreach cell $eco_cells {
    lassign $cell name master
    if {[$block findInst $name] ne "NULL"} {
        error "eco1: $name is in the layout already"
    }
    if {[$db findMaster $master] eq "NULL"} {
        error "eco1: no master $master"
    }
}

proc layout_net {kind name} {
    global block
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        port {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]

            # An input port feeds its own buffer, and new loads go behind it
            if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
                set inst [[lindex [$net getITerms] 0] getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm Y] getNet]
                }
            }
        }
        pin {
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 $split-1]]
            if {$inst eq "NULL"} {
                error "eco1: no cell [string range $name 0 $split-1] in the layout"
            }
            set net [[$inst findITerm [string range $name $split+1 end]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco1: no net for $kind $name"
    }
    return $net
}

# Nets whose wires go, by name
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

remove_fillers
global_route -start_incremental

# New cells. Registers become scan flops, as in the scan swap.
set new_insts {}
set registers {}
foreach cell $eco_cells {
    lassign $cell name master group
    if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge size flavor]} {
        set master SDF${edge}x${size}_ASAP7_75t_$flavor
        lappend registers $name
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set new_insts $name $group
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

# Wiring of the new cells. Clock pins wait for placement, which picks
# their leaf of the tree.
set clock_of {}
foreach connection $eco_pins {
    lassign $connection name pin kind net_name
    set inst [$block findInst $name]
    if {$kind eq "clock"} {
        dict set clock_of $name $net_name
        continue
    }
    set net [layout_net $kind $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
}

# Pins of the 1.1 cells that the new logic drives
set old_drivers {}
foreach connection $eco_rewired {
    lassign $connection name pin kind net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        lappend old_drivers $old
    }
    $iterm disconnect
    $iterm connect [layout_net $kind $net_name]
    puts $record "rewired $name/$pin"
}

# The 1.1 cells that drive nothing now go, and their drivers alike
set removed {}
proc remove_unloaded {inst} {
    global block removed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
        } else {
            touch $net
            lappend inputs $net
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
            remove_unloaded [$driver getInst]
        }
    }
}
foreach net $old_drivers {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
        remove_unloaded [$driver getInst]
    }
}
foreach cell $removed {
    puts $record "removed $cell"
}
puts "eco1: [dict size $new_insts] cells added ([llength $registers] registers), [llength $removed] removed"

# Places to aim at. The ring's cells go beside the ring and the rest beside
# the sequencer's status registers; each new cell then moves to the mean
# of its group's centre and the cells it connects to. Cells further than
# reach_um from the centre, and nets of many pins, do not pull.
proc centre_of {pattern} {
    global block
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            incr count
        }
    }
    if {!$count} {
        error "eco1: no cell matches $pattern"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set centres [dict create ring [centre_of u_ring.*] status [centre_of u_seq.status_*]]
set reach_um 60.0
set pull_fanout 16

proc location_of {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set places {}
dict for {name group} $new_insts {
    dict set places $name [dict get $centres $group]
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name group} $new_insts {
        lassign [dict get $centres $group] x y
        set weight 1.0
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $pull_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] other_x other_y
                } else {
                    lassign [location_of $other] other_x other_y
                    lassign [dict get $centres $group] centre_x centre_y
                    if {hypot($other_x - $centre_x, $other_y - $centre_y) > $reach_um * $dbu} {
                        continue
                    }
                }
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                set weight [expr {$weight + 1}]
            }
        }
        dict set next $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
    }
    set places $next
}

# Cells start at their aim, so that the choices below see them there
dict for {name group} $new_insts {
    lassign [dict get $places $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Nets that carry the same signal as a net: those behind buffers, which the
# repair and the scan enable tree put in. Hold buffers give late copies, so
# new loads do not go behind them.
proc buffered_copies {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
                    && ![string match hold* [$inst getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}

proc distance_to_net {inst net} {
    lassign [$inst getLocation] x y
    set best inf
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [[$iterm getInst] getLocation] other_x other_y
        set best [expr {min($best, abs($x - $other_x) + abs($y - $other_y))}]
    }
    return $best
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Each new load of a 1.1 net takes the nearest copy of it
set moved_loads 0
foreach connection $eco_pins {
    lassign $connection name pin kind net_name
    if {$kind ni {port pin}} {
        continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set copies [buffered_copies [$iterm getNet]]
    if {[llength $copies] < 2} {
        continue
    }
    set best [$iterm getNet]
    set best_distance [distance_to_net [$block findInst $name] $best]
    foreach copy $copies {
        set distance [distance_to_net [$block findInst $name] $copy]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $best
        touch $best
        incr moved_loads
    }
}
puts "eco1: $moved_loads new loads moved to nearer copies of their net"

# Clock: each new register joins the nearest leaf net of its clock's tree,
# and no leaf grows past the tree's largest, nor by more than half its own
# registers, which would slow it against the rest of the tree. A leaf is a net of the tree
# whose loads are all register clock pins, so the trunk and tap nets, which
# also clock a few registers, keep their load.
proc clock_leaves {port} {
    global block
    set leaves {}
    set nets [list [[$block findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^BUF} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
                incr others
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } else {
                incr others
            }
        }
        if {$registers && !$others && $index > 0} {
            dict set leaves [$net getName] $registers
        }
    }
    if {![dict size $leaves]} {
        error "eco1: the tree of $port has no leaf"
    }
    return $leaves
}

set clock_leaves {}
set leaf_limit {}
foreach port [lsort -unique [dict values $clock_of]] {
    dict set clock_leaves $port [clock_leaves $port]
    dict set leaf_limit $port [tcl::mathfunc::max {*}[dict values [dict get $clock_leaves $port]]]
}
set leaf_start [dict merge {*}[dict values $clock_leaves]]

# Of the nearest leaves with room, a register takes the one whose arrival
# at SS is nearest the mean of the 1.1 registers of its group, so that the
# new registers and their neighbours see little skew among each other. Tap
# nets that clock registers alone count as leaves, and arrive earlier than
# the leaves of the buffers below them.
estimate_parasitics -placement
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] &&
        ![regexp {\(ring_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco1: no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}
proc leaf_arrival {leaf} {
    global block leaf_arrivals
    if {![dict exists $leaf_arrivals $leaf]} {
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set leaf_arrivals $leaf [clock_arrival [get_pins [[$iterm getInst] getName]/CLK]]
                break
            }
        }
    }
    return [dict get $leaf_arrivals $leaf]
}
set leaf_arrivals {}
set leaf_choices 4
set group_arrival {}
foreach {group pattern} {ring u_ring.* status u_seq.status_*} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" && ![dict exists $new_insts [$inst getName]]} {
            set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/CLK]]}]
            incr count
        }
    }
    dict set group_arrival $group [expr {$sum / $count}]
    puts [format "eco1: %s registers of 1.1 clocked at %.1f ps at SS on average" $group [dict get $group_arrival $group]]
}

set leaf_growth {}
set leaf_port {}
foreach name [dict keys $clock_of] {
    set port [dict get $clock_of $name]
    set leaves [dict get $clock_leaves $port]
    set limit [dict get $leaf_limit $port]
    set inst [$block findInst $name]
    set near {}
    dict for {leaf count} $leaves {
        if {$count < $limit && $count < 1.5 * [dict get $leaf_start $leaf]} {
            lappend near [list [distance_to_net $inst [$block findNet $leaf]] $leaf]
        }
    }
    if {![llength $near]} {
        error "eco1: every leaf of $port is full"
    }
    set best ""
    set best_offset inf
    set group [dict get $new_insts $name]
    foreach choice [lrange [lsort -real -index 0 $near] 0 $leaf_choices-1] {
        set offset [expr {abs([leaf_arrival [lindex $choice 1]] - [dict get $group_arrival $group])}]
        if {$offset < $best_offset} {
            set best [lindex $choice 1]
            set best_offset $offset
        }
    }
    [$inst findITerm CLK] connect [$block findNet $best]
    touch [$block findNet $best]
    dict incr leaves $best
    dict set clock_leaves $port $leaves
    dict incr leaf_growth $best
    dict set leaf_port $best $port
}
dict for {leaf count} $leaf_growth {
    set port [dict get $leaf_port $leaf]
    set total [dict get $clock_leaves $port $leaf]
    set limit [dict get $leaf_limit $port]
    puts $record [format "clock leaf %s: %d new registers, %d in all (largest leaf of %s: %d), arrival at SS %.1f ps" \
        $leaf $count $total $port $limit [leaf_arrival $leaf]]
}

# Scan enable: the nearest net of the scan enable tree with room
set scan_en_nets [buffered_copies [[$block findBTerm $scan_en_port] getNet]]
foreach name $registers {
    set inst [$block findInst $name]
    set best ""
    set best_distance inf
    foreach net $scan_en_nets {
        if {[load_count $net] >= $scan_en_max_fanout} {
            continue
        }
        set distance [distance_to_net $inst $net]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no net of the scan enable tree has room"
    }
    [$inst findITerm SE] connect $best
    touch $best
}

# Scan chains. The new registers of each clock are shared among that
# clock's chains so that the chains stay balanced, and each chain's share is
# appended in the order of a walk from its end to the nearest next
# register. The chain's scan_out port moves to a new buffer beside it,
# behind the last of them. A chain's end is the
# scan flop behind its port's buffers and inverters, which repair put in.
proc chain_end {index} {
    global block
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco1: scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            error "eco1: scan_out\[$index\] is driven by [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

set port_buffer BUFx2_ASAP7_75t_R
set appended {}
set chain_report [open $backend_dir/reports/scan_chains_added.txt w]
# Lengths of the 1.1 chains, from the stitch's list
set chain_length {}
set source [open $build_dir/reports/scan_chains.txt]
foreach line [split [read $source] \n] {
    if {[regexp {^chain (\d+) clock \S+ length (\d+) } $line -> index length]} {
        dict set chain_length $index $length
    }
}
close $source

foreach port [lsort -unique [dict values $clock_of]] {
    set flops {}
    foreach name $registers {
        if {[dict get $clock_of $name] eq $port} {
            lappend flops [$block findInst $name]
        }
    }
    set candidates {}
    for {set index 0} {$index <= $core_chains} {incr index} {
        if {($index < $core_chains) == ($port eq $core_clock)} {
            lappend candidates $index
        }
    }

    # The new registers keep the chains of this clock balanced: each chain
    # takes what brings it to the common length, the longest chains taking
    # the one left over first
    set total [llength $flops]
    foreach index $candidates {
        incr total [dict get $chain_length $index]
    }
    set count [llength $candidates]
    set extra [expr {$total % $count}]
    set quota {}
    set by_length [lmap index $candidates {list $index [dict get $chain_length $index]}]
    foreach entry [lsort -integer -decreasing -index 1 $by_length] {
        set index [lindex $entry 0]
        set target [expr {$total / $count + ($extra > 0 ? 1 : 0)}]
        incr extra -1
        set take [expr {$target - [lindex $entry 1]}]
        if {$take < 0} {
            error "eco1: chain $index is already longer than its share"
        }
        dict set quota $index $take
    }

    # Chains whose ends lie nearest the new registers choose first, and each
    # takes the registers nearest its end
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double([llength $flops])}]
        set y [expr {$y + $inst_y / double([llength $flops])}]
    }
    set by_distance {}
    foreach index $candidates {
        lassign [[chain_end $index] getLocation] end_x end_y
        lappend by_distance [list $index [expr {abs($end_x - $x) + abs($end_y - $y)}]]
    }
    set left_over $flops
    foreach entry [lsort -real -index 1 $by_distance] {
        set best [lindex $entry 0]
        if {[dict get $quota $best] == 0} {
            continue
        }
        lassign [[chain_end $best] getLocation] end_x end_y
        set ranked [lsort -real -index 1 [lmap inst $left_over {
            lassign [$inst getLocation] inst_x inst_y
            list $inst [expr {abs($inst_x - $end_x) + abs($inst_y - $end_y)}]
        }]]
        set group [lmap entry [lrange $ranked 0 [expr {[dict get $quota $best] - 1}]] {lindex $entry 0}]
        set left_over [lmap entry [lrange $ranked [dict get $quota $best] end] {lindex $entry 0}]

        # Walk from the chain's end
        set order {}
        lassign [[chain_end $best] getLocation] at_x at_y
        set left $group
        while {[llength $left]} {
            set nearest 0
            set nearest_distance inf
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [[lindex $left $index] getLocation] inst_x inst_y
                set distance [expr {abs($inst_x - $at_x) + abs($inst_y - $at_y)}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            set inst [lindex $left $nearest]
            lappend order $inst
            set left [lreplace $left $nearest $nearest]
            lassign [$inst getLocation] at_x at_y
        }

        # The port keeps its net, which the new buffer drives. The old chain
        # end's driver moves to a net of its own, so that the netlist names one
        # driver for the port.
        set out_port [$block findBTerm "scan_out\[$best\]"]
        set port_net [$out_port getNet]
        touch $port_net
        set previous [odb::dbNet_create $block eco1_chain_end_$best]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName].scan_out]
                [$inst findITerm QN] connect $previous
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] eco1_scan_buffer_$best]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        touch $previous
        set pin_box [lindex [$out_port getBPins] 0]
        set core [$block getCoreArea]
        set pin_box [$pin_box getBBox]
        $buffer setLocation [expr {max([$core xMin], min([$core xMax] - $dbu, [$pin_box xMin]))}] \
            [expr {max([$core yMin], min([$core yMax] - $dbu, [$pin_box yMin]))}]
        $buffer setPlacementStatus PLACED
        dict set new_insts [$buffer getName] port
        puts $chain_report "chain $best clock $port added [llength $order] scan_out\[$best\]"
        foreach inst $order {
            puts $chain_report "  [$inst getName]"
        }
        puts "eco1: [llength $order] $port registers appended to chain $best"
        dict set appended $best [lmap inst $order {$inst getName}]
    }
    if {[llength $left_over]} {
        error "eco1: [llength $left_over] $port registers on no chain"
    }
}
close $chain_report

# The chain list of the scan stitch, with the new registers
set source [open $build_dir/reports/scan_chains.txt]
set lines [split [string trimright [read $source] \n] \n]
close $source
set chains [open $backend_dir/reports/scan_chains.txt w]
set chain -1
foreach line $lines {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} $line -> index clock length ports]} {
        if {[dict exists $appended $chain]} {
            puts $chains [join [lmap name [dict get $appended $chain] {string cat "  " $name}] \n]
        }
        set chain $index
        if {[dict exists $appended $chain]} {
            incr length [llength [dict get $appended $chain]]
        }
        set line "chain $index clock $clock length $length $ports"
    }
    puts $chains $line
}
if {[dict exists $appended $chain]} {
    puts $chains [join [lmap name [dict get $appended $chain] {string cat "  " $name}] \n]
}
close $chains
# Slew, load and fanout of the edited nets, on placement estimates, so that
# the global route below is timed on a sound netlist. The estimates differ
# from the extracted wires that the 1.1 repair saw, so every 1.1 cell but
# the drivers of touched nets is held, or repair would resize them anew.
set free {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        dict set free [[[$net getFirstOutput] getInst] getName] 1
    }
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && ![dict exists $free $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
repair_design
foreach inst $held {
    $inst setDoNotTouch 0
}

# Legalization moves only new and resized cells: the rest are locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        dict set changed $name 1
        continue
    }
    lassign [dict get $original $name] master location
    set resized [expr {$master ne [[$inst getMaster] getName]}]
    if {$resized} {
        puts $record "resized $name $master [[$inst getMaster] getName]"
        dict set changed $name 1
    }
    if {$location ne [$inst getLocation]} {
        puts $record "moved $name[expr {$resized ? ", resized by repair_design" : ""}]"
        dict set changed $name 1
        incr moved [expr {!$resized}]
    }
}
if {$moved} {
    error "eco1: $moved locked cells of the 1.1 layout moved in legalization"
}
set spread 0.0
dict for {name group} $new_insts {
    if {![dict exists $centres $group]} {
        continue
    }
    lassign [[$block findInst $name] getLocation] x y
    lassign [dict get $centres $group] centre_x centre_y
    set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y) / $dbu)}]
}
puts [format "eco1: new cells placed within %.1f um of their group's centre" $spread]

connect_supplies

# Every net of a new or resized cell is routed anew
dict for {name value} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts $record "nets rerouted [dict size $touched]"
puts "eco1: wires of $destroyed of [dict size $touched] touched nets removed"
global_route -end_incremental -congestion_report_file $backend_dir/reports/eco1_congestion.rpt

# Timing on the global routes, before the detailed route
estimate_parasitics -global_routing
report_corner_timing eco1_global_route

# Detailed route. A route can stop on a pin without access (DRT-1231) of a
# net that was not touched: that net loses its wires too, and the route
# runs again.
proc route_detail {} {
    global min_routing_layer max_routing_layer backend_dir block
    for {set try 1} {$try <= 3} {incr try} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                -output_drc $backend_dir/reports/eco1_drc.rpt
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* "$message $log"]} {
            error $message
        }
        set cleared 0
        foreach word [regexp -all -inline {[^\s(),']+} "$message $log"] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [string first / $word] > 0} {
                set split [string last / $word]
                set inst [$block findInst [string range $word 0 $split-1]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word $split+1 end]]
                    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "eco1: DRT-1231 in try $try, wires of $cleared more nets removed"
        if {!$cleared} {
            error $message
        }
    }
    error "eco1: detailed route stopped three times on DRT-1231"
}
route_detail

# Fill again, and let the router clear what it touches
set fill_cells {}
foreach flavor $vt_flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}
lappend fill_cells FILLER_ASAP7_75t_$clock_vt FILLERxp5_ASAP7_75t_$clock_vt
filler_placement $fill_cells
connect_supplies
check_placement
route_detail

# Checks
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $backend_dir/reports/eco1_antenna.rpt]
puts "eco1: $violations routing violations, $antennas antenna violations"
close $record
if {$violations > 0 || $antennas > 0} {
    save_stage eco1_failed
    error "eco1: $violations routing and $antennas antenna violations left"
}
save_stage eco1
