# Timing view and parasitics of one corner (VIEW_CORNER: SS, TT or FF), and
# in the SS session the abstract. One corner a session, because with several
# loaded the fast view takes the slow clock-to-output.

source flow/backend_common.tcl
set corner $::env(VIEW_CORNER)
set handoff $backend_dir/handoff
file mkdir $handoff

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $backend_dir/final.def
set block [ord::get_db_block]

# Every cell with signal pins needs a view at this corner, whichever Vt
# flavors the layout holds
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set untimed {}
dict for {name master} $masters {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins && ![llength [get_lib_cells -quiet */$name]]} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    error "no $corner view for [llength $untimed] cells: [lrange [lsort $untimed] 0 9]"
}

# The model would count the clock port's driving cell into every arc, so
# the constraints are read without set_driving_cell. They are the flow's
# variant of func, with scan_en free, so that the one model holds the shift
# paths as well as the functional ones.
# A grade's constraints source the part's file, whose lines are spliced in
# here so that its set_driving_cell goes too.
proc sdc_lines {file} {
    set source [open $file]
    set lines {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend lines {*}[sdc_lines $inner]
        } else {
            lappend lines $line
        }
    }
    close $source
    return $lines
}
set lines [sdc_lines $func_sdc]
set view_sdc $backend_dir/reports/views_$corner.sdc
set copy [open $view_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# Parasitics. The kit has one set of extraction rules, so every corner's
# SPEF holds the same wires.
set spef $handoff/${design_top}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design_top}_$corner $handoff/${design_top}_$corner.lib

# Abstract
# write_abstract_lef blocks each layer in use over the whole die, pins
# included, and then the chip's router finds no access to them. Its pins are
# kept, and the obstructions are written again: every routing layer up to
# the block's top layer is blocked over the die except around the block's
# own pin shapes, signal pins and supply straps alike. Layers above stay free
# for the chip's grid, and cut and implant layers are left out.
proc subtract_box {boxes hole} {
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    set result {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
            lappend result $box
            continue
        }
        if {$hole_x1 > $x1} {
            lappend result [list $x1 $y1 $hole_x1 $y2]
        }
        if {$hole_x2 < $x2} {
            lappend result [list $hole_x2 $y1 $x2 $y2]
        }
        set middle_x1 [expr {max($x1, $hole_x1)}]
        set middle_x2 [expr {min($x2, $hole_x2)}]
        if {$hole_y1 > $y1} {
            lappend result [list $middle_x1 $y1 $middle_x2 $hole_y1]
        }
        if {$hole_y2 < $y2} {
            lappend result [list $middle_x1 $hole_y2 $middle_x2 $y2]
        }
    }
    return $result
}

if {$corner eq "SS"} {
    set tool_lef $backend_dir/reports/views_abstract.lef
    write_abstract_lef -bloat_occupied_layers $tool_lef

    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

    set holes [pin_holes]
    set intruders [pin_hole_intruders $holes]
    if {[llength $intruders]} {
        error "abstract: [llength $intruders] wires beside pins: [lrange $intruders 0 9]"
    }

    set channel [open $tool_lef]
    set text [read $channel]
    close $channel
    set obs_at [string first "\n  OBS\n" $text]
    if {$obs_at < 0} {
        error "abstract: no obstructions in $tool_lef"
    }

    # Supply pins are the top layer's straps
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin]
            || ![regexp "USE (POWER|GROUND) ;" $pin]
            || ![regexp "LAYER $max_routing_layer ;\\s+RECT" $pin]} {
            error "abstract: supply pin $name has no $max_routing_layer shapes"
        }
    }

    set lef [open $handoff/$design_top.lef w]
    puts -nonewline $lef [string range $text 0 $obs_at]
    puts $lef "  OBS"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        set boxes [list $die_box]
        if {[dict exists $holes [$layer getName]]} {
            foreach hole [dict get $holes [$layer getName]] {
                set boxes [subtract_box $boxes $hole]
            }
        }
        puts $lef "    LAYER [$layer getName] ;"
        foreach box [lsort -index 1 -integer [lsort -index 0 -integer $boxes]] {
            puts $lef "      RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]] ;"
        }
    }
    puts $lef "  END"
    puts $lef "END $design_top"
    puts $lef "END LIBRARY"
    close $lef
}
