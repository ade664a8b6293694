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
