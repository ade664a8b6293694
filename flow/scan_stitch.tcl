# Scan stitch by location: eight balanced core chains on clk, one chain on
# ring_clk. A chain never ends on a synchronizer flop, whose output may feed
# only its next stage.

source flow/common.tcl
load_checkpoint global_place
read_timing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock
set scan_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_count
    }
}
proc clock_flops {clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}
set core_flops [clock_flops $core_clock]
set ring_flops [clock_flops $ring_clock]
if {[llength $core_flops] + [llength $ring_flops] != $scan_count} {
    error "scan_stitch: $scan_count scan flops, but $core_clock reaches [llength $core_flops] and $ring_clock [llength $ring_flops]"
}
foreach inst [concat $core_flops $ring_flops] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        error "scan_stitch: [$inst getName] takes the falling edge"
    }
}

# Synchronizer flops may not end a chain
set sync_owners [module_instances $scan_no_end_modules]
proc is_sync {inst} {
    global sync_owners
    return [expr {[kept_owner [$inst getName] $sync_owners] ne ""}]
}

# Out along the lower half of a band and back along the upper half, so that
# a chain starts and ends near its ports on the west edge
proc out_and_back {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y [$inst getName] $inst]
    }
    set keyed [lsort -index 1 -integer [lsort -index 2 $keyed]]
    set half [expr {[llength $keyed] / 2}]
    set out [lsort -index 0 -integer [lrange $keyed 0 [expr {$half - 1}]]]
    set back [lsort -index 0 -integer -decreasing [lrange $keyed $half end]]
    return [lmap item [concat $out $back] {lindex $item 3}]
}

# A flop that must not end the chain trades places with the last one that may
proc fix_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_sync [lindex $chain $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer flops"
    }
    if {$index != $last} {
        set end [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $end
    }
    return $chain
}

# Core chains: equal bands of the strip from south to north
set by_y {}
foreach inst $core_flops {
    lassign [$inst getLocation] x y
    lappend by_y [list $y [$inst getName] $inst]
}
set by_y [lmap item [lsort -index 0 -integer [lsort -index 1 $by_y]] {lindex $item 2}]
set chains {}
set count [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [fix_chain_end [out_and_back [lrange $by_y $first $last]]]
}
lappend chains [fix_chain_end [out_and_back $ring_flops]]

# The port's own net, made if the port has none
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a cell that drives nothing any more, and then its drivers alike
proc remove_unloaded {inst} {
    global block
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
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
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        } else {
            lappend inputs $net
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
            remove_unloaded [$driver getInst]
        }
    }
}

# Stitch: scan_in to the first SI, QN to the next SI, the last QN to scan_out,
# which drops the tie that held scan_out low
set report_file $build_dir/reports/scan_chains.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
set index 0
foreach chain $chains {
    set scan_in [port_net "scan_in\[$index\]"]
    if {[llength [$scan_in getITerms]]} {
        error "scan_stitch: scan_in\[$index\] already drives [llength [$scan_in getITerms]] pins"
    }
    set previous $scan_in
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName].scan_out]
            [$inst findITerm QN] connect $previous
        }
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tie_net ne "NULL"} {
        set driver [$tie_net getFirstOutput]
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 && $driver ne "NULL"} {
            remove_unloaded [$driver getInst]
        }
    }
    set clock [expr {$index < $core_chains ? $core_clock : $ring_clock}]
    puts $report "chain $index clock $clock length [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    incr index
}
close $report
require_constrained

save_checkpoint scan_stitch
