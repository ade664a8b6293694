# Release 1.6's metal-only change on the 1.5 layout: the clock-gate forcing
# and the ring's handshake take their reset from a register, one edge late,
# so that a reset's assertion reaches no register that it leaves alone.
# Sourced by flow/metal_eco.tcl, it sets metal_changes, the list of pin moves
# {INSTANCE PIN NET}. The two registers are the spare flops of the reset
# pools beside the synchronizers. The plan is in the specification, section
# Reset assertion in metal.
set block [ord::get_db_block]
set metal_changes {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "reset change: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "reset change: [$inst getName]/$pin is not connected"
    }
    return [[$iterm getNet] getName]
}

proc master {inst} {
    return [[$inst getMaster] getName]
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

proc is_register {inst} {
    return [regexp {DFF|^SDF|^ICG} [master $inst]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [master $inst]]
}

# A reset tree from a synchronizer flop's QN, through buffers and
# inverters: each net with its polarity (1 where the net is high in reset)
proc reset_tree {register} {
    set tree {}
    set nets [list [list [pin_net $register QN] 1]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net_name high
        dict set tree $net_name $high
        foreach load [loads $net_name] {
            lassign $load inst pin
            if {[is_repeater $inst]} {
                set inverts [string match INV* [master $inst]]
                lappend nets [list [pin_net $inst Y] [expr {$inverts ? !$high : $high}]]
            }
        }
    }
    return $tree
}

# The registers, clock gates and output ports that a pin's cell reaches
# through logic
proc reached_registers {inst {depth 6}} {
    if {[is_register $inst]} {
        return [list [$inst getName]]
    }
    if {$depth == 0} {
        error "reset change: [$inst getName] reaches no register within six cells"
    }
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                lappend result port:[$bterm getName]
            }
            foreach load [loads [[$iterm getNet] getName]] {
                lappend result {*}[reached_registers [lindex $load 0] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $result]
}

proc driver_of {net_name} {
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "reset change: net $net_name has no driving cell"
}

# The free spare of a cell nearest a point: a spare whose output is open
proc free_spare {cell point} {
    set best ""
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [master $inst] ne $cell} {
            continue
        }
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        set d [distance [centre $inst] $point]
        if {$open && $d < $best_distance} {
            set best [$inst getName]
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "reset change: no free $cell is left"
    }
    return $best
}

# The low or high tie net of a spare pool
proc pool_tie {pool level} {
    set kind [expr {$level eq "lo" ? "tielo" : "tiehi"}]
    foreach inst [$::block getInsts] {
        if {[string match spare_${pool}_${kind}* [$inst getName]]} {
            return [pin_net $inst [expr {$level eq "lo" ? "L" : "H"}]]
        }
    }
    error "reset change: pool $pool has no $kind"
}

# A spare flop of a reset pool, put on the clock net of its synchronizer's
# flops. SETN and RESETN stay on the pool's TIEHI.
proc reset_flop {spare synchronizer d_net output_net} {
    set inst [find_inst $spare]
    if {![string match DFFASRHQN* [master $inst]]} {
        error "reset change: $spare is [master $inst], not an asynchronous spare flop"
    }
    if {![string match spare_*_lo* [pin_net $inst CLK]]} {
        error "reset change: $spare is in use already"
    }
    lappend ::metal_changes [list $spare CLK [pin_net $synchronizer CLK]]
    lappend ::metal_changes [list $spare D $d_net]
    lappend ::metal_changes [list $spare QN $output_net]
    puts "reset change: use $spare for $output_net, clock [pin_net $synchronizer CLK]"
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

# Registers and clock gates that a tree branch reaches: a load pin on a
# repeater stands for all that its output net reaches
proc branch_reaches {inst} {
    if {![is_repeater $inst]} {
        return [reached_registers $inst]
    }
    set result {}
    foreach load [loads [pin_net $inst Y]] {
        lappend result {*}[branch_reaches [lindex $load 0]]
    }
    return [lsort -unique $result]
}

# Core: the six clock gates' enables take their forcing term from the
# synchronizer's copy output (high in reset after the tree's inversions).
# Each branch of that tree that feeds clock gates alone moves, at its root,
# to gate_force: the QN of the new register gate_rst_n, which follows the
# synchronizer's main output one edge late. Branches that also feed the
# port gates stay and are searched further.
set core_copy [find_inst {u_rst_core.rst_copy_n$_DFF_PN0_}]
set forcing {}
set branches [list [list [pin_net $core_copy QN] 1]]
while {[llength $branches]} {
    set branches [lassign $branches item]
    lassign $item net_name high
    foreach load [loads $net_name] {
        lassign $load inst pin
        set reached [branch_reaches $inst]
        set gates [lsearch -all -inline $reached u_cg_*]
        if {![llength $gates]} {
            continue
        }
        if {[llength $gates] == [llength $reached]} {
            if {!$high} {
                error "reset change: [$inst getName]/$pin takes the copy low in reset, not the forcing term"
            }
            lappend forcing [list $inst $pin]
        } elseif {[is_repeater $inst]} {
            set inverts [string match INV* [master $inst]]
            lappend branches [list [pin_net $inst Y] [expr {$inverts ? !$high : $high}]]
        } else {
            error "reset change: [$inst getName]/$pin reaches clock gates and registers ([join $reached {, }])"
        }
    }
}
set forced_gates {}
foreach item $forcing {
    lassign $item inst pin
    lappend metal_changes [list [$inst getName] $pin gate_force]
    foreach gate [branch_reaches $inst] {
        dict set forced_gates [regsub {\.u_cell.*} $gate {}] 1
    }
}
if {[lsort [dict keys $forced_gates]] ne {u_cg_divide u_cg_ingest u_cg_phase u_cg_resample u_cg_warp u_cg_xform}} {
    error "reset change: the forcing pins reach [lsort [dict keys $forced_gates]], not the six clock gates"
}
puts "reset change: [llength $forcing] forcing pins of [dict size $forced_gates] clock gates"

# gate_rst_n's D: the net of the main reset tree, low in reset, with a pin
# nearest the spare
set core_spare spare_rcore_dffasr0
set core_main [find_inst {u_rst_core.rst_out_n$_DFF_PN0_}]
set best ""
set best_distance inf
dict for {net_name high} [reset_tree $core_main] {
    if {$high} {
        continue
    }
    foreach iterm [[$block findNet $net_name] getITerms] {
        set d [distance [centre [$iterm getInst]] [centre [find_inst $core_spare]]]
        if {$d < $best_distance} {
            set best $net_name
            set best_distance $d
        }
    }
}
if {$best eq ""} {
    error "reset change: no net of the core reset tree is low in reset"
}
reset_flop $core_spare $core_copy $best gate_force

# Ring: the reset term of the handshake's registers (the acknowledge, the
# copy through the capture, the status snapshot and 1.5's snapshot of the
# overrun flag) moves to u_ring.handshake_rst_n, the new register's QN (the
# register holds handshake_rst, the reset one edge late).
set ring_out [find_inst {u_rst_ring.rst_out_n$_DFF_PN0_}]
set ring_tree [reset_tree $ring_out]
set handshake_pattern {^(u_ring\.(cfg_ack|copy_|snap_)|spare_f01_sdfh0$)}
set overrun_snap [find_inst spare_f01_sdfh0]
if {[pin_net $overrun_snap QN] ne "u_ring.snap_err_overrun_n"} {
    error "reset change: spare_f01_sdfh0 is not 1.5's snapshot of the overrun flag"
}
set moved 0
dict for {net_name high} $ring_tree {
    foreach load [loads $net_name] {
        lassign $load inst pin
        if {[is_repeater $inst] || [string match u_rst_ring.* [$inst getName]]} {
            continue
        }
        set reached [reached_registers $inst]
        set handshake [lsearch -all -inline -regexp $reached $handshake_pattern]
        if {![llength $handshake]} {
            continue
        }
        if {[llength $handshake] != [llength $reached]} {
            error "reset change: [$inst getName]/$pin reaches handshake and other registers ([join $reached {, }])"
        }
        if {$high} {
            error "reset change: [$inst getName]/$pin takes the reset high in reset"
        }
        lappend ::metal_changes [list [$inst getName] $pin u_ring.handshake_rst_n]
        incr moved
    }
}
reset_flop spare_rring_dffasr0 $ring_out [pin_net $ring_out QN] u_ring.handshake_rst_n
puts "reset change: $moved handshake reset pins"

# The acknowledge keeps the ring's reset beside the late one: its D, the
# AND2 of the request and the reset that also feeds the capture, goes
# through a free AO22 spare with the ring's reset on A2 and B1 low, the
# nearest to the acknowledge
set ack [find_inst {u_ring.cfg_ack$_SDFF_PP0_}]
set ack_d [pin_net $ack D]
set ack_gate [driver_of $ack_d]
if {![string match AND2* [master $ack_gate]] ||
    [lsearch -exact $metal_changes [list [$ack_gate getName] B u_ring.handshake_rst_n]] < 0} {
    error "reset change: cfg_ack's D is not the AND2 whose reset pin moves to the late reset"
}
set ring_reset ""
set best_distance inf
dict for {net_name high} $ring_tree {
    if {$high} {
        continue
    }
    foreach load [loads $net_name] {
        set d [distance [centre [lindex $load 0]] [centre $ack]]
        if {$d < $best_distance} {
            set ring_reset $net_name
            set best_distance $d
        }
    }
}
set gate [free_spare AO22x1_ASAP7_75t_L [centre $ack]]
regexp {^spare_([a-z0-9]+)_} $gate -> pool
lappend metal_changes [list $gate A1 $ack_d]
lappend metal_changes [list $gate A2 $ring_reset]
lappend metal_changes [list $gate B1 [pool_tie $pool lo]]
lappend metal_changes [list $gate Y u_ring.ack_d]
lappend metal_changes [list [$ack getName] D u_ring.ack_d]
puts "reset change: use $gate for u_ring.ack_d, [format %.1f [expr {[distance [centre [find_inst $gate]] [centre $ack]] / 1000.0}]] um from the acknowledge"

foreach change $metal_changes {
    puts "reset change: move [join $change { }]"
}
puts "reset change: 3 spares, [llength $metal_changes] pin moves"
