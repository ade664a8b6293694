# Shared by the stages from the clock tree on

source flow/common.tcl
set backend_dir [expr {[info exists ::env(BACKEND_BUILD)] ? $::env(BACKEND_BUILD) : "build/backend"}]
file mkdir $backend_dir/reports
set placed_stage detail_place
set timing_corners {SS FF}

# From the tree on, the clock buffers' SLVT views are read as well
set lib_flavors [list {*}$vt_flavors $clock_vt]
lappend cell_lefs $lef_dir/asap7sc7p5t_28_${clock_vt}_1x_220121a.lef

# Views of both corners. Hold is repaired at SS and FF, setup at SS.
proc read_corner_views {} {
    global tech_lef cell_lefs macro_lef timing_corners
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# A stage is read as .odb when the same tool wrote it, else as DEF
proc load_stage {dir stage} {
    read_corner_views
    set marker [open $dir/$stage.tool]
    set writer [string trim [read $marker]]
    close $marker
    if {$writer eq [file tail [info nameofexecutable]]} {
        read_db $dir/$stage.odb

        # A database from before the tree lacks the clock buffers' library
        global cell_lefs
        foreach lef $cell_lefs {
            if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
                read_lef -library $lef
            }
        }
    } else {
        read_def $dir/$stage.def
    }
}

proc save_stage {stage} {
    global backend_dir
    write_db $backend_dir/$stage.odb
    write_def $backend_dir/$stage.def
    set marker [open $backend_dir/$stage.tool w]
    puts $marker [file tail [info nameofexecutable]]
    close $marker
}

# Clock wires are estimated on M5, where the router puts the trunk, and
# not at the platform's 51 ohm/um.
proc read_backend_timing {tree_built} {
    set ::clock_tree_built $tree_built
    read_timing_setup
    set_dont_use [get_lib_cells *_ASAP7_75t_$::clock_vt]
    set_wire_rc -clock -layer M5
}

# Setup repair. Where the settings let it (setup_vts holds the clock tree's
# flavor), it may give logic cells that flavor too, within the cells that
# the flow keeps out of repair; afterwards the flavor is kept out again, so
# that design and hold repair stay with LVT and RVT.
proc repair_setup {margin} {
    global setup_vts clock_vt dont_use_cells
    if {$clock_vt in $setup_vts} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_$clock_vt]
        set_dont_use $dont_use_cells
    }
    repair_timing -setup -setup_margin $margin
    set_dont_use [get_lib_cells *_ASAP7_75t_$clock_vt]
}

# Hold cells are counted against the cell area, so each stage that repairs
# hold lists the buffers it added in hold_cells/STAGE.txt
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc begin_hold_list {stage} {
    global backend_dir hold_list
    file mkdir $backend_dir/hold_cells
    set hold_list $backend_dir/hold_cells/$stage.txt
    file delete $hold_list
    close [open $hold_list w]
}

proc record_new_buffers {before step} {
    global hold_list
    set list [open $hold_list a]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            puts $list "$step [$inst getName] $master"
            incr count
        }
    }
    close $list
    puts "$step: $count hold cells recorded"
}

# Setup and hold by corner, for the stage log and reports/STAGE.timing.txt
proc report_corner_timing {stage} {
    global backend_dir timing_corners
    set report $backend_dir/reports/$stage.timing.txt
    set channel [open $report w]
    foreach corner $timing_corners {
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        puts $channel [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner $setup $hold]
        puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $hold]
    }
    puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    close $channel
    report_checks -path_delay max -group_path_count 5 >> $report
    report_checks -path_delay min -group_path_count 5 >> $report
}

# Pin holes of the abstract, by layer: each pin shape grown by the layer's
# pitch or its spacing to wide metal, whichever is larger, because the
# chip's wire that ends on the pin must keep that spacing to the
# obstruction beside it
proc pin_holes {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set clearance [expr {max([$layer getPitch], [$layer getSpacing [$die dx] [$die dx]])}]
                dict lappend holes [$layer getName] [list \
                    [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}] \
                    [[$bterm getNet] getName]]
            }
        }
    }
    return $holes
}

# Wires in another pin's hole. Metal inside a hole is hidden from the chip,
# and may only be the pin's own wire: a shape in another net's hole must lie
# within a hole of its own net. The supply straps are wide, so the block's
# other nets keep at least the clearance from them. The signal pins are
# narrow, and the wires near the die edge are checked. Returns a list of
# net, layer and place.
proc pin_hole_intruders {holes} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {2 * $dbu}]
    set intruders {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set bounds [$wire getBBox]
        if {[$bounds xMin] > [$die xMin] + $band && [$bounds yMin] > [$die yMin] + $band
            && [$bounds xMax] < [$die xMax] - $band && [$bounds yMax] < [$die yMax] - $band} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set pieces {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                foreach box [$via getBoxes] {
                    lappend pieces [list [[$box getTechLayer] getName] \
                        [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } else {
                lappend pieces [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach piece $pieces {
                lassign $piece layer piece_x1 piece_y1 piece_x2 piece_y2
                if {![dict exists $holes $layer]} {
                    continue
                }
                set foreign 0
                set own 0
                foreach hole [dict get $holes $layer] {
                    lassign $hole x1 y1 x2 y2 owner
                    if {$owner eq [$net getName]} {
                        if {$piece_x1 >= $x1 && $piece_x2 <= $x2 && $piece_y1 >= $y1 && $piece_y2 <= $y2} {
                            set own 1
                        }
                    } elseif {$piece_x1 < $x2 && $piece_x2 > $x1 && $piece_y1 < $y2 && $piece_y2 > $y1} {
                        set foreign 1
                    }
                }
                if {$foreign && !$own} {
                    lappend intruders "[$net getName] on $layer at $piece_x1 $piece_y1"
                }
            }
        }
    }
    return $intruders
}
