# Release 1.5's metal-only change on the 1.4 layout: the overrun flag in
# status bit 34, built from spare cells. Sourced by flow/metal_eco.tcl, it
# sets metal_changes, the list of pin moves {INSTANCE PIN NET}. Every 1.4
# net is found from a named register, and every spare is the nearest free
# one of its cell to the logic it joins. The plan is in the specification,
# section Overrun flag in metal.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set metal_changes {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "overrun: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "overrun: [$inst getName]/$pin is not connected"
    }
    return [[$iterm getNet] getName]
}

proc driver {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "overrun: no net $net_name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "overrun: net $net_name has no driving cell"
}

proc loads {net_name} {
    set result {}
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $result
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master $inst]]} {
        error "overrun: $what is [$inst getName] ([master $inst]), not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# The output net of the inverter on a register's QN: the register's value
proc true_net {register} {
    set qn [pin_net $register QN]
    foreach load [loads $qn] {
        lassign $load inst pin
        if {[string match INVx* [master $inst]] && ![string match spare_* [$inst getName]]} {
            return [pin_net $inst Y]
        }
    }
    error "overrun: no inverter on [$register getName]/QN"
}

# Free spares, and the tie nets of each pool
set free {}
set ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_(.*)$} [$inst getName] -> pool kind]} {
        continue
    }
    if {[string match tiehi* $kind]} {
        dict lappend ties $pool/hi [pin_net $inst H]
    } elseif {[string match tielo* $kind]} {
        dict lappend ties $pool/lo [pin_net $inst L]
    } else {
        dict set free [$inst getName] [list [master $inst] $pool [centre $inst]]
    }
}

# The nearest free spare of one of CELLS to a point. Cells after the first
# (the SLVT flavour) count 15 um farther, so that they stay for paths that
# need them.
proc take_spare {cells point} {
    set best ""
    set best_cost inf
    dict for {name info} $::free {
        lassign $info spare_cell pool place
        set rank [lsearch -exact $cells $spare_cell]
        if {$rank < 0} {
            continue
        }
        set cost [expr {[distance $place $point] + ($rank > 0 ? 15 * $::dbu : 0)}]
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "overrun: no free spare of $cells is left"
    }
    set ::pool_of($best) [lindex [dict get $::free $best] 1]
    dict unset ::free $best
    return $best
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Where each new net is driven. An existing net is met at its pin nearest
# the spare's other connections, or at its driver if it has none.
set sources {}
proc net_point {net_name base} {
    if {[dict exists $::sources $net_name]} {
        return [dict get $::sources $net_name]
    }
    if {$base eq ""} {
        return [centre [driver $net_name]]
    }
    set best ""
    set best_distance inf
    foreach iterm [[$::block findNet $net_name] getITerms] {
        set d [distance [centre [$iterm getInst]] $base]
        if {$d < $best_distance} {
            set best [centre [$iterm getInst]]
            set best_distance $d
        }
    }
    return $best
}

# A spare put to use: PINS are {PIN NET ..}, with NET a net or hi or lo for a
# tie of the spare's own pool; OUTPUT gets the new net OUTPUT_NET. The spare
# is the free one nearest the mean of its inputs' drivers and of the cells
# in NEAR. A pin already on the right tie stays.
set used {}
proc use_spare {label spare pins output output_net points} {
    set inst [find_inst $spare]
    foreach {pin net_name} $pins {
        if {$net_name in {hi lo}} {
            set pool_ties [dict get $::ties $::pool_of($spare)/$net_name]
            if {[pin_net $inst $pin] in $pool_ties} {
                continue
            }
            set net_name [lindex $pool_ties 0]
        }
        lappend ::metal_changes [list $spare $pin $net_name]
    }
    if {$output ne ""} {
        lappend ::metal_changes [list $spare $output $output_net]
        dict set ::sources $output_net [centre $inst]
    }
    set reach [expr {[llength $points] ? [um [distance [centre $inst] [mean_point $points]]] : "-"}]
    lappend ::used [list $label $spare [master $inst] $reach]
}

proc gate {label cells pins output_net {near {}}} {
    set base {}
    foreach {pin net_name} $pins {
        if {[dict exists $::sources $net_name]} {
            lappend base [dict get $::sources $net_name]
        }
    }
    foreach inst $near {
        lappend base [centre $inst]
    }
    set base [expr {[llength $base] ? [mean_point $base] : ""}]
    set points {}
    foreach {pin net_name} $pins {
        if {$net_name ni {hi lo} && ([dict exists $::sources $net_name] || [$::block findNet $net_name] ne "NULL")} {
            lappend points [net_point $net_name $base]
        }
    }
    foreach inst $near {
        lappend points [centre $inst]
    }
    set spare [take_spare $cells [mean_point $points]]
    use_spare $label $spare $pins Y $output_net $points
    return $spare
}

# A load moves to a new net
proc move_load {inst pin net_name} {
    lappend ::metal_changes [list [$inst getName] $pin $net_name]
}

# Registers of 1.4 by their RTL names: the database escapes brackets, and
# synthesis adds a suffix
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
        dict set registers [string map {\\ {}} $rtl_name] $inst
    }
}
proc register {rtl_name} {
    if {![dict exists $::registers $rtl_name]} {
        error "overrun: no register $rtl_name"
    }
    return [dict get $::registers $rtl_name]
}

# Does a net's fan-in reach a register whose name matches pattern, within
# depth cells?
proc reaches {net_name pattern depth} {
    if {[catch {driver $net_name} inst]} {
        return 0
    }
    if {[string match $pattern [$inst getName]]} {
        return 1
    }
    if {$depth == 0 || [string match *DFF* [master $inst]] || [string match SDF* [master $inst]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            [reaches [[$iterm getNet] getName] $pattern [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Solve timer: the current count, both polarities, and the edge that counts
# an output frame (frame_count[0]'s D is an AND-OR gate whose B2 is it)
for {set bit 0} {$bit <= 16} {incr bit} {
    set counter [register "u_seq.u_solve_timer.cur_cycles\[$bit\]"]
    set n($bit) [pin_net $counter QN]
    set c($bit) [true_net $counter]
    lappend timer_cells $counter
}
set frame_count [register {u_seq.frame_count[0]}]
set count_gate [driver [pin_net $frame_count D]]
expect_master $count_gate AO32* "frame_count\[0\]'s D gate"
if {[pin_net $count_gate B1] ne [pin_net $frame_count QN]} {
    error "overrun: frame_count\[0\]'s D gate does not toggle the count"
}
set count_edge [pin_net $count_gate B2]

# Status sent to the ring: err_no_eig's copy is loaded by begin_exchange (A1)
# and held otherwise (B2)
set sent_no_eig [register u_seq.status_err_no_eig]
set sent_gate [driver [pin_net $sent_no_eig D]]
expect_master $sent_gate AO32* "status_err_no_eig's D gate"
set begin_exchange [pin_net $sent_gate A1]
set hold_sent [pin_net $sent_gate B2]

# begin_exchange comes from an inverter on an AND-OR gate, whose first input
# that is an AND over the sent frame count is the "status unchanged" term
set begin_gate [driver [pin_net [driver $begin_exchange] A]]
expect_master [driver $begin_exchange] INVx* "begin_exchange's driver"
expect_master $begin_gate AO31* "begin_exchange's AND-OR gate"
set unchanged ""
foreach pin {A1 A2 A3} {
    set net_name [pin_net $begin_gate $pin]
    if {[string match AND* [master [driver $net_name]]] && [reaches $net_name u_seq.status_frame_count* 3]} {
        set unchanged $net_name
        break
    }
}
if {$unchanged eq ""} {
    error "overrun: no AND over status_frame_count at [$begin_gate getName]"
}

# Ring: the copy of err_no_eig is loaded on capture (B1) and held while the
# ring is out of reset (A1); shift[34] loads 0 while ring_sel is low
set snap_no_eig [register u_ring.snap_err_no_eig]
set snap_gate [driver [pin_net $snap_no_eig D]]
expect_master $snap_gate AO32* "snap_err_no_eig's D gate"
set hold_snap [pin_net $snap_gate A1]
set capture [pin_net $snap_gate B1]
set bit34 [register {u_ring.shift[34]}]
set bit34_gate [driver [pin_net $bit34 D]]
expect_master $bit34_gate NOR2* "shift\[34\]'s D gate"
if {[pin_net $bit34_gate A] ne [pin_net [register {u_ring.shift[33]}] QN]} {
    error "overrun: shift\[34\]'s D gate does not take shift\[33\]"
}
set select_n [pin_net $bit34_gate B]
expect_master [driver $select_n] INVx* "ring_sel's inverter"
set select [pin_net [driver $select_n] A]

# The core reset tree, from the synchronizer's output, by polarity
set reset_high {}
set reset_nets [list [list [pin_net [find_inst {u_rst_core.rst_out_n$_DFF_PN0_}] QN] 1]]
while {[llength $reset_nets]} {
    set reset_nets [lassign $reset_nets item]
    lassign $item net_name high
    if {$high} {
        lappend reset_high $net_name
    }
    foreach load [loads $net_name] {
        lassign $load inst pin
        if {[regexp {^(BUF|INV)} [master $inst]]} {
            lappend reset_nets [list [pin_net $inst Y] [expr {[string match INV* [master $inst]] ? !$high : $high}]]
        }
    }
}

# The net on PIN of the scan flop nearest a point whose name matches
# PATTERN, spares aside
proc nearest_pin_net {point pattern pin} {
    set best ""
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [master $inst]] || [string match spare_* [$inst getName]] ||
            ![string match $pattern [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set d [distance [centre $inst] $point]
        if {$d < $best_distance} {
            set best [[$iterm getNet] getName]
            set best_distance $d
        }
    }
    return $best
}

proc nearest_reset_high {point} {
    set best ""
    set best_distance inf
    foreach net_name $::reset_high {
        foreach load [loads $net_name] {
            lassign $load inst pin
            if {[regexp {^(BUF|INV)} [master $inst]]} {
                continue
            }
            set d [distance [centre $inst] $point]
            if {$d < $best_distance} {
                set best $net_name
                set best_distance $d
            }
        }
    }
    return $best
}

# Scan chains of 1.4, from each scan_in through SI pins, buffers and
# inverters: the chain of every scan flop, and each chain's length
proc chain_step {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [master $inst]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}
set chain_of {}
set chain_length {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {[llength [set next [chain_step $net]]] == 1} {
        set flop [lindex $next 0]
        dict set chain_of [$flop getName] $index
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    dict set chain_length $index $length
}

# A scan link of a leaf: flop A's QN drives flop B's SI, both on that leaf.
# The spare goes in the link that adds the least wire, on a chain of the
# leaf's clock that is now the shortest, so that the chains of a clock stay
# within one flop of each other.
set taken_links {}
proc scan_link {spare leaf} {
    set point [centre [find_inst $spare]]
    set best ""
    set best_cost inf
    set candidates {}
    foreach iterm [[$::block findNet $leaf] getITerms] {
        set first [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$first getName]] ||
            ![dict exists $::chain_of [$first getName]]} {
            continue
        }
        set qn [$first findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
            continue
        }
        foreach load [loads [[$qn getNet] getName]] {
            lassign $load second pin
            if {$pin ne "SI" || [string match spare_* [$second getName]] ||
                [pin_net $second CLK] ne $leaf || [$second getName] in $::taken_links} {
                continue
            }
            lappend candidates [list $first $second [dict get $::chain_of [$first getName]]]
        }
    }
    set chains [lsort -unique [lmap candidate $candidates {lindex $candidate 2}]]
    if {![llength $chains]} {
        error "overrun: no scan link on $leaf"
    }
    # the chains of the same clock as these: the core chains, or the ring's
    set peers [expr {[llength $chains] && [lindex $chains 0] == [dict size $::chain_length] - 1 ?
                     [list [lindex $chains 0]] : [lrange [lsort -integer [dict keys $::chain_length]] 0 end-1]}]
    set shortest [tcl::mathfunc::min {*}[lmap chain $peers {dict get $::chain_length $chain}]]
    foreach candidate $candidates {
        lassign $candidate first second chain
        if {[dict get $::chain_length $chain] != $shortest} {
            continue
        }
        set cost [expr {[distance [centre $first] $point] + [distance $point [centre $second]] -
                        [distance [centre $first] [centre $second]]}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "overrun: no link of $leaf on a shortest chain"
    }
    lassign $best first second chain
    lappend ::taken_links [$second getName]
    dict incr ::chain_length $chain
    return [list $first $second $chain]
}

# A new register on a spare scan flop: D from its logic, QN on OUTPUT_NET,
# its clock the leaf of the unit's nearest flop, SE from the nearest
# scan-enable net, and stitched into the nearest link of that leaf
proc flop {label spare unit d_net output_net} {
    set point [centre [find_inst $spare]]
    set leaf [nearest_pin_net $point $unit.* CLK]
    set scan_enable [nearest_pin_net $point * SE]
    lassign [scan_link $spare $leaf] first second chain
    use_spare $label $spare [list CLK $leaf SE $scan_enable SI [pin_net $first QN] D $d_net] QN $output_net {}
    move_load $second SI $output_net
    lappend ::stitched [list $label $spare $chain $leaf [$first getName] [$second getName]]
}

# The three registers: err_overrun beside the timer, its sent copy beside
# the other sent flags, and the ring's copy beside the ring's
set flag [take_spare SDFHx1_ASAP7_75t_R [mean_point [lmap cell $timer_cells {centre $cell}]]]
set sent [take_spare SDFHx1_ASAP7_75t_R [centre $sent_no_eig]]
set snap [take_spare SDFHx1_ASAP7_75t_R [centre $snap_no_eig]]
foreach spare [list $flag $sent $snap] net_name {u_seq.err_overrun_n u_seq.status_err_overrun_n u_ring.snap_err_overrun_n} {
    dict set sources $net_name [centre [find_inst $spare]]
}

set nand2 {NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL}

# The set path has the least slack, so its gates are placed first, beside
# the flag's flop and the count edge, and the compare then works back from
# them.
# err_overrun: (err_overrun | count edge & over) & !reset
set set_gate [gate set_n $nand2 [list A $count_edge B u_seq.overrun_cycles] u_seq.overrun_set_n [list [find_inst $flag]]]
set reset [nearest_reset_high [centre [find_inst $flag]]]
gate flag_d AOI22x1_ASAP7_75t_L [list A1 u_seq.err_overrun_n A2 u_seq.overrun_set_n B1 $reset B2 hi] \
    u_seq.overrun_flag_d [list [find_inst $flag]]
flop err_overrun $flag u_seq u_seq.overrun_flag_d u_seq.err_overrun_n

# E - S > 100,000 = 0b1_1000_0110_1010_0000, from the timer's bits:
# c16 c15 (c14 + c13 + c12 + c11 + c10 c9 (c8 + c7 (c6 + c5 (c4 + .. + c0))))
gate low_01 $nand2 [list A $n(0) B $n(1)] u_seq.overrun_c01
gate low_23 $nand2 [list A $n(2) B $n(3)] u_seq.overrun_c23
gate low_03 NOR2x1_ASAP7_75t_L {A u_seq.overrun_c01 B u_seq.overrun_c23} u_seq.overrun_c03_n
gate low_04 $nand2 [list A u_seq.overrun_c03_n B $n(4)] u_seq.overrun_c04
gate above_6 AOI22x1_ASAP7_75t_L [list A1 $c(5) A2 u_seq.overrun_c04 B1 $c(6) B2 hi] u_seq.overrun_c06_n
gate above_8 OAI22x1_ASAP7_75t_L [list A1 $n(7) A2 u_seq.overrun_c06_n B1 $n(8) B2 lo] u_seq.overrun_c08
gate both_910 NOR2x1_ASAP7_75t_L [list A $n(9) B $n(10)] u_seq.overrun_c910
gate above_10 $nand2 {A u_seq.overrun_c910 B u_seq.overrun_c08} u_seq.overrun_c010_n
gate any_1314 $nand2 [list A $n(13) B $n(14)] u_seq.overrun_c1314
gate any_1112 $nand2 [list A $n(11) B $n(12)] u_seq.overrun_c1112
gate none_1114 NOR2x1_ASAP7_75t_L {A u_seq.overrun_c1314 B u_seq.overrun_c1112} u_seq.overrun_c1114_n
gate not_1516 $nand2 [list A $c(15) B $c(16)] u_seq.overrun_c1516_n
gate over AOI22x1_ASAP7_75t_L {A1 u_seq.overrun_c1114_n A2 u_seq.overrun_c010_n B1 u_seq.overrun_c1516_n B2 hi} \
    u_seq.overrun_cycles [list [find_inst $set_gate]]

# status_err_overrun: err_overrun on begin_exchange, else held
gate sent_d OAI22x1_ASAP7_75t_L [list A1 $hold_sent A2 u_seq.err_overrun_n B1 $begin_exchange \
    B2 u_seq.status_err_overrun_n] u_seq.overrun_sent_d [list [find_inst $sent]]
flop status_err_overrun $sent u_seq u_seq.overrun_sent_d u_seq.status_err_overrun_n

# The exchange's compare: the flag and its sent copy join the unchanged term
set unchanged_loads [loads $unchanged]
if {[llength $unchanged_loads] != 2} {
    error "overrun: $unchanged has [llength $unchanged_loads] loads, not begin_exchange's two gates"
}
gate sent_true INVx1_ASAP7_75t_L {A u_seq.status_err_overrun_n} u_seq.overrun_sent [list [find_inst $snap]]
gate same XOR2x1_ASAP7_75t_L {A u_seq.err_overrun_n B u_seq.overrun_sent} u_seq.overrun_same
gate unchanged AO22x1_ASAP7_75t_L [list A1 $unchanged A2 u_seq.overrun_same B1 lo] u_seq.overrun_unchanged \
    [lmap load $unchanged_loads {lindex $load 0}]
foreach load $unchanged_loads {
    move_load {*}$load u_seq.overrun_unchanged
}

# snap_err_overrun: the sent copy on capture, held, cleared by a ring reset
gate snap_true INVx1_ASAP7_75t_L {A u_ring.snap_err_overrun_n} u_ring.overrun_snap [list [find_inst $snap]]
gate snap_d AO22x1_ASAP7_75t_L [list A1 $hold_snap A2 u_ring.overrun_snap B1 $capture B2 u_seq.overrun_sent] \
    u_ring.overrun_snap_d [list [find_inst $snap]]
flop snap_err_overrun $snap u_ring u_ring.overrun_snap_d u_ring.snap_err_overrun_n

# Status bit 34: shift[33] while ring_sel is high, else snap_err_overrun
gate bit34 OAI22x1_ASAP7_75t_L [list A1 $select_n A2 [pin_net $bit34_gate A] B1 $select B2 u_ring.snap_err_overrun_n] \
    u_ring.overrun_bit34 [list $bit34]
move_load $bit34 D u_ring.overrun_bit34

# The list, as the stage will apply it
foreach item $used {
    puts "overrun: use [format {%-18s %-22s %-22s %s um} {*}$item]"
}
foreach item $stitched {
    puts "overrun: stitch [format {%-18s %-18s chain %s on %s between %s and %s} {*}$item]"
}
foreach change $metal_changes {
    puts "overrun: move [join $change { }]"
}
puts "overrun: [llength $used] spares, [llength $metal_changes] pin moves"
