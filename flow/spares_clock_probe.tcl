# Cost of clocking the spare flops from the trees, on the spare-pool layout,
# measured in memory: the database is never saved

source flow/backend_common.tcl
set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "$backend_dir/clock_probe"}]
file mkdir $probe_dir
set start_time [clock seconds]

# Power is read at TT, so the typical views are read beside SS and FF
set timing_corners {SS FF TT}
load_stage $backend_dir final
read_backend_timing 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rcx_rules $platform_dir/rcx_patterns.rules

proc read_extraction {name} {
    global rcx_rules probe_dir
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $probe_dir/$name.spef
    read_spef $probe_dir/$name.spef
}
read_extraction before

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "probe: no $clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

# Insertion and skew over every register and macro clock pin of a clock,
# and the same over the spare flops alone
proc clock_figures {clock corner} {
    set all {}
    set spares {}
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set time [arrival $pin $clock $corner]
        lappend all $time
        dict set times [get_full_name $pin] $time
        if {[string match spare_* [get_full_name $pin]]} {
            lappend spares $time
        }
    }
    set figures [dict create pins [llength $all] times $times \
        min [tcl::mathfunc::min {*}$all] max [tcl::mathfunc::max {*}$all] \
        mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}] spares [llength $spares]]
    dict set figures skew [expr {[dict get $figures max] - [dict get $figures min]}]
    if {[llength $spares]} {
        dict set figures spare_min [tcl::mathfunc::min {*}$spares]
        dict set figures spare_max [tcl::mathfunc::max {*}$spares]
    }
    return $figures
}

proc spare_flops {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_[a-z0-9]+_(sdfh|dffasr)\d+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Total power at TT by group, and the spare flops' own, in mW
proc power_figures {} {
    set scene [sta::find_scene TT]
    set values [sta::design_power $scene]
    set figures {}
    foreach group {total sequential combinational clock macro pad} index {3 7 11 15 19 23} {
        dict set figures $group [expr {1e3 * [lindex $values $index]}]
    }
    set spare_total 0.0
    foreach inst [spare_flops] {
        set spare_total [expr {$spare_total + 1e3 * [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    }
    dict set figures spare_flops $spare_total
    return $figures
}

# Hold and setup at the data pins of the registers that share a leaf with
# spares, worst over the corners. Empty until the leaves are chosen.
set neighbours {}
proc neighbour_slacks {} {
    global neighbours
    if {![llength $neighbours]} {
        return {hold 0.0 setup 0.0}
    }
    set hold inf
    set setup inf
    foreach pin $neighbours {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    return [dict create hold $hold setup $setup]
}

proc measure {state} {
    global probe_dir
    set figures {}
    foreach corner {SS FF} {
        foreach clock {clk ring_clk} {
            dict set figures $clock $corner [clock_figures $clock $corner]
        }
        dict set figures hold $corner [sta::worst_slack -min -scene $corner]
        dict set figures setup $corner [sta::worst_slack -max -scene $corner]
    }
    dict set figures setup_tns [sta::total_negative_slack -max]
    dict set figures neighbours [neighbour_slacks]
    dict set figures power [power_figures]
    report_power -scene TT > $probe_dir/$state.power.txt
    report_checks -path_delay min -scene FF -group_path_count 3 > $probe_dir/$state.hold.txt
    foreach corner {SS FF} {
        set clk [dict get $figures clk $corner]
        puts [format "probe %s %s: clk %d pins, insertion %.1f to %.1f (mean %.1f), skew %.1f ps, hold %.1f ps, setup %.1f ps" \
            $state $corner [dict get $clk pins] [dict get $clk min] [dict get $clk max] [dict get $clk mean] \
            [dict get $clk skew] [dict get $figures hold $corner] [dict get $figures setup $corner]]
    }
    puts [format "probe %s TT: total %.3f mW, clock %.3f mW, spare flops %.4f mW" $state \
        [dict get $figures power total] [dict get $figures power clock] [dict get $figures power spare_flops]]
    return $figures
}

set results [dict create before [measure before]]

# Leaves of a tree: nets below the port, through buffers and, unless
# PROBE_UNGATED is set, through the clock gates, whose loads are all
# register clock pins. A net that also feeds a macro or a buffer keeps its
# load.
set through [expr {[info exists ::env(PROBE_UNGATED)] && $::env(PROBE_UNGATED) ? {^BUF} : {^(BUF|ICG)}}]
proc clock_leaves {port} {
    global block through
    set leaves {}
    set nets [list [[$block findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $through $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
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
        error "probe: the tree of $port has no leaf"
    }
    return $leaves
}

# Places of each leaf's registers, for the distance to a spare
proc leaf_places {leaves} {
    global block
    set places {}
    foreach leaf [dict keys $leaves] {
        set points {}
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points {*}[[$iterm getInst] getLocation]
            }
        }
        dict set places $leaf $points
    }
    return $places
}

proc nearest_leaves {x y places} {
    set distances {}
    dict for {leaf points} $places {
        set best inf
        foreach {point_x point_y} $points {
            set best [expr {min($best, abs($x - $point_x) + abs($y - $point_y))}]
        }
        lappend distances [list $best $leaf]
    }
    return [lsort -real -index 0 $distances]
}

set leaves {}
set places {}
set limit {}
foreach port {clk ring_clk} {
    dict set leaves $port [clock_leaves $port]
    dict set places $port [leaf_places [dict get $leaves $port]]
    dict set limit $port [tcl::mathfunc::max {*}[dict values [dict get $leaves $port]]]
    puts "probe: $port has [dict size [dict get $leaves $port]] leaves, the largest with [dict get $limit $port] registers"
}
set leaf_start [dict merge {*}[dict values $leaves]]

# Each pool takes the tree whose nearest leaf is nearer its centre
set pools {}
foreach inst [spare_flops] {
    regexp {^spare_([a-z0-9]+)_} [$inst getName] -> pool
    dict lappend pools $pool $inst
}
set pool_port {}
dict for {pool insts} $pools {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double([llength $insts])}]
        set y [expr {$y + $inst_y / double([llength $insts])}]
    }
    set best_port ""
    set best_distance inf
    foreach port {clk ring_clk} {
        set distance [lindex [nearest_leaves $x $y [dict get $places $port]] 0 0]
        if {$distance < $best_distance} {
            set best_port $port
            set best_distance $distance
        }
    }
    dict set pool_port $pool $best_port
}

# Each spare flop's clock pin leaves its tie net for the nearest leaf of
# its pool's tree that has room: no leaf grows past the tree's largest, nor
# by more than half its own registers. The spares and their ties are kept
# from repair in the layout, and are freed here, in memory alone.
set choices {}
set growth {}
set wire_um {}
set record [open $probe_dir/connections.txt w]
dict for {pool insts} $pools {
    set port [dict get $pool_port $pool]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set chosen ""
        foreach choice [nearest_leaves $x $y [dict get $places $port]] {
            lassign $choice distance leaf
            set count [dict get $leaves $port $leaf]
            if {$count < [dict get $limit $port] && $count < 1.5 * [dict get $leaf_start $leaf]} {
                set chosen $leaf
                break
            }
        }
        if {$chosen eq ""} {
            error "probe: every leaf of $port is full"
        }
        lappend choices $inst $chosen
        dict set leaves $port $chosen [expr {$count + 1}]
        dict incr growth $chosen
        lappend wire_um [expr {$distance / double($dbu)}]
        puts $record [format "%s %s %s %.1f um" [$inst getName] $port $chosen [expr {$distance / double($dbu)}]]
    }
}

# Neighbours on the grown leaves, timed before the change
foreach leaf [dict keys $growth] {
    foreach clock_pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        set cell [get_cells -of_objects $clock_pin]
        lappend neighbours {*}[get_pins -of_objects $cell -filter "direction == input && name != CLK"]
    }
}
dict set results before neighbours [neighbour_slacks]

global_route -start_incremental
set touched {}
foreach {inst leaf} $choices {
    set pin [$inst findITerm CLK]
    set tie [$pin getNet]
    set net [$block findNet $leaf]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    dict set touched [$tie getName] 1
    dict set touched $leaf 1
}
dict for {leaf count} $growth {
    set port [expr {[dict exists $leaves clk $leaf] ? "clk" : "ring_clk"}]
    puts $record [format "leaf %s of %s: %d spares, %d registers in all" $leaf $port $count [dict get $leaves $port $leaf]]
}
close $record

# First estimate: the untouched nets keep their extracted wires, and the
# timer estimates the wires of each leaf that gained a pin from its placement
dict set results estimated [measure estimated]

# Then the touched nets are routed again and the whole layout extracted
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $probe_dir/congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $probe_dir/drc.rpt
set violations [detailed_route_num_drvs]
puts "probe: [dict size $touched] nets routed again, $violations routing violations"
read_extraction after
dict set results routed [measure routed]

# Before and after
set states {before estimated routed}
set lines {}
lappend lines [format "%-36s %12s %12s %12s %12s" figure before estimated routed change]
proc row {label path {digits 1}} {
    global results states lines
    set values [lmap state $states {dict get [dict get $results $state] {*}$path}]
    set number "%12.${digits}f"
    lappend lines [format "%-36s $number $number $number %+12.${digits}f" $label {*}$values \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}
foreach corner {SS FF} {
    row "clk $corner clock pins" [list clk $corner pins] 0
    row "clk $corner insertion min, ps" [list clk $corner min]
    row "clk $corner insertion max, ps" [list clk $corner max]
    row "clk $corner insertion mean, ps" [list clk $corner mean]
    row "clk $corner skew, ps" [list clk $corner skew]
    row "ring_clk $corner insertion min, ps" [list ring_clk $corner min]
    row "ring_clk $corner insertion max, ps" [list ring_clk $corner max]
    row "worst hold $corner, ps" [list hold $corner]
}
row "worst setup SS, ps" {setup SS}
row "setup TNS, ps" {setup_tns}
row "hold at spares' neighbours, ps" {neighbours hold}
row "setup at spares' neighbours, ps" {neighbours setup}
foreach group {total sequential clock combinational} {
    row "power TT $group, mW" [list power $group] 3
}
row "power TT spare flops, mW" {power spare_flops} 3

# Spares' own arrivals, and how far the other clock pins moved
foreach state {estimated routed} {
    foreach corner {SS FF} {
        set figures [dict get $results $state clk $corner]
        set old_times [dict get $results before clk $corner times]
        set shifts {}
        dict for {name time} [dict get $figures times] {
            if {[dict exists $old_times $name]} {
                lappend shifts [expr {$time - [dict get $old_times $name]}]
            }
        }
        lappend lines [format "%s %s: %d spares on clk at %.1f to %.1f ps, other clock pins moved by %+.1f to %+.1f ps" \
            $state $corner [dict get $figures spares] [dict get $figures spare_min] [dict get $figures spare_max] \
            [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
    }
}
lappend lines [format "%d spare flops on %d leaves, %d of them on ring_clk, %.1f um from their leaf on average and %.1f um at most" \
    [llength [spare_flops]] [dict size $growth] [llength [lsearch -all [lmap {inst leaf} $choices {dict exists $leaves ring_clk $leaf}] 1]] \
    [expr {[tcl::mathop::+ {*}$wire_um] / [llength $wire_um]}] [tcl::mathfunc::max {*}$wire_um]]
lappend lines "leaves: [expr {$through eq {^BUF} ? {ungated only} : {behind clock gates too}}], $violations routing violations after the new routes"
lappend lines "run time [expr {[clock seconds] - $start_time}] s"
set table [open $probe_dir/probe.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
