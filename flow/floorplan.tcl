# Floorplan: outline, rows, macro row, pins

source flow/common.tcl
read_views
read_verilog $synth_netlist
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {microns step} {
    return [expr {round($microns / $step) * $step}]
}
proc snap_up {microns step} {
    return [expr {ceil($microns / $step - 1e-6) * $step}]
}

# Macros by master, then group name and the last index in the instance name
set macro_width 0
set macro_height 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $macro_master} {
        continue
    }
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set name [$inst getName]
    set found {}
    foreach group $macro_groups {
        if {[string match -nocase *$group* $name]} {
            lappend found $group
        }
    }
    if {[llength $found] != 1 || ![regexp {(\d+)\D*$} $name -> index]} {
        error "floorplan: macro $name matches groups {$found} or has no index"
    }
    set key $found[scan $index %d]
    if {[dict exists $macros $key]} {
        error "floorplan: macros [dict get $macros $key] and $name are both $key"
    }
    dict set macros $key $name
}
foreach group $macro_groups {
    foreach index {0 1 2 3} {
        if {![dict exists $macros $group$index]} {
            error "floorplan: no $macro_master found for $group$index"
        }
    }
}
if {[dict size $macros] != 4 * [llength $macro_groups]} {
    error "floorplan: [dict size $macros] macros, expected [expr {4 * [llength $macro_groups]}]"
}

# Core from the cell area at the planned utilization, as a strip of
# aspect_ratio to 1. Rows are 0.27 um and sites 0.054 um.
set row_height 0.27
set site_width 0.054
set macro_area [expr {[dict size $macros] * $macro_width * $macro_height}]
set core_area [expr {($cell_area_um2 + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] [expr {2 * $row_height}]]
set core_width [snap [expr {$aspect_ratio * $core_height}] $site_width]
set core_x0 $core_margin_um
set core_y0 $core_margin_um
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_um}]
set die_height [expr {$core_y1 + $core_margin_um}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Channel and island. Channels take what the island above its upper size
# leaves, so the island lands in its range and every channel is equal.
set pairs [expr {[dict size $macros] / 2}]
set back_joints [expr {$pairs - 2}]
set row_length [expr {[dict size $macros] * $macro_width + $back_joints * $macro_back_gap_um}]
set channel [snap_up [expr {($core_width - $row_length - $island_max_um) / $pairs}] $site_width]
set island [expr {$core_width - $row_length - $pairs * $channel}]
if {$channel < $min_channel_um} {
    error "floorplan: channel $channel um is under $min_channel_um um; raise cell_area_um2 or shrink the island"
}
if {$island < $island_min_um || $island > $island_max_um} {
    error "floorplan: island $island um is outside $island_min_um to $island_max_um um"
}

# One upright row of macros across the middle. Its y is a multiple of
# 2.16 um, which puts the M4 pins on tracks and the edges on rows.
set macro_y [snap [expr {$core_y0 + ($core_height - $macro_height) / 2}] 2.16]
set island_at [lsearch $macro_order island]
set west [lrange $macro_order 0 [expr {$island_at - 1}]]
set east [lreverse [lrange $macro_order [expr {$island_at + 1}] end]]

# West half from the west edge, east half mirrored from the east edge. The
# first macro of each pair is MY (pins east), the second R0 (pins west).
set x $core_x0
set position 0
foreach key $west {
    set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [dict get $macros $key] -location [list $x $macro_y] -orientation $orient -exact
    if {$orient eq "MY"} {
        set x [snap_up [expr {$x + $macro_width + $channel}] $site_width]
    } elseif {$position < [llength $west] - 1} {
        set x [snap_up [expr {$x + $macro_width + $macro_back_gap_um}] $site_width]
    } else {
        set x [snap_up [expr {$x + $macro_width}] $site_width]
    }
    incr position
}
set island_x0 $x
set x $core_x1
set position 0
foreach key $east {
    set orient [expr {$position % 2 == 0 ? "R0" : "MY"}]
    set x [expr {$core_x0 + floor(($x - $macro_width - $core_x0) / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name [dict get $macros $key] -location [list $x $macro_y] -orientation $orient -exact
    if {$orient eq "R0"} {
        set x [expr {$x - $channel}]
    } elseif {$position < [llength $east] - 1} {
        set x [expr {$x - $macro_back_gap_um}]
    }
    incr position
}
set island_x1 $x
foreach name [dict values $macros] {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: core %.3f x %.3f um, channel %.3f um, island %.3f um (%.3f to %.3f)" \
    $core_width $core_height $channel [expr {$island_x1 - $island_x0}] $island_x0 $island_x1]

# Pins
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
set die_middle [expr {$die_width / 2}]

# Pins as an earlier release's DEF holds them (pin_def): each signal pin gets
# the same layer, shape, place and status, so that a new layout of the design
# drops in where that release stood. Every port must have exactly one such
# pin, and every pin a port; a shape that comes out otherwise stops the stage.
proc place_pins_from_def {file} {
    set source [open $file]
    set text [read $source]
    close $source
    if {![regexp {\nPINS \d+ ;\n(.*)\nEND PINS} $text -> section]} {
        error "floorplan: no PINS section in $file"
    }
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        error "floorplan: no UNITS in $file"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pattern {- (\S+) \+ NET \S+(?: \+ DIRECTION \S+)? \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set wanted {}
    foreach {all name layer x0 y0 x1 y1 status x y} [regexp -all -inline -- $pattern $section] {
        set name [string map {\\ ""} $name]
        if {[dict exists $wanted $name]} {
            error "floorplan: pin $name twice in $file"
        }
        set scale [expr {double($dbu) / $units}]
        dict set wanted $name [list $layer \
            [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] $status]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    }
    set signal_pins [regexp -all -- {\+ USE SIGNAL} $section]
    if {[dict size $wanted] != $signal_pins} {
        error "floorplan: read [dict size $wanted] of the $signal_pins signal pins in $file"
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $wanted $name]} {
            error "floorplan: port $name has no pin in $file"
        }
        set bterm [$block findBTerm $name]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            error "floorplan: port $name has [llength $bpins] pins"
        }
        set bpin [lindex $bpins 0]
        lassign [dict get $wanted $name] layer x0 y0 x1 y1 status
        # The database holds a DEF pin's FIXED as FIRM
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        set boxes [$bpin getBoxes]
        set box [lindex $boxes 0]
        set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength $boxes] != 1 || $got ne [list $layer $x0 $y0 $x1 $y1]} {
            error "floorplan: pin $name came out as $got, not [list $layer $x0 $y0 $x1 $y1]"
        }
        dict unset wanted $name
    }
    if {[dict size $wanted]} {
        error "floorplan: pins without a port: [dict keys $wanted]"
    }
    puts "floorplan: $signal_pins pins placed as $file holds them"
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $die_middle $die_height] -force_to_die_boundary

# Chain k of the scan stitch lies in band k from the south, so the ports of
# the northern chains go on the north part of the west edge, with the ring
set macro_top [expr {$macro_y + $macro_height}]
set north [port_names $north_pins]
set south [port_names $south_pins]
set west_north [port_names $west_ring_pins]
set west_south {}
foreach port [port_names $west_scan_pins] {
    if {[regexp {\[(\d+)\]$} $port -> bit] && $bit >= $core_chains / 2} {
        lappend west_north $port
    } else {
        lappend west_south $port
    }
}
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" \
    [expr {$die_middle - $north_pin_span_um / 2}] [expr {$die_middle + $north_pin_span_um / 2}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" \
    [expr {$die_middle - $south_pin_span_um / 2}] [expr {$die_middle + $south_pin_span_um / 2}]]
set_io_pin_constraint -pin_names $west_north -region [format "left:%.3f-%.3f" [expr {$macro_top + 1}] [expr {$core_y1 - 1}]]
set_io_pin_constraint -pin_names $west_south -region [format "left:%.3f-%.3f" [expr {$core_y0 + 1}] [expr {$macro_y - 1}]]
foreach bus {tgt_data phs_data} {
    set_io_pin_constraint -group -order -pin_names [port_names $bus\[*\]]
}
set placed [concat clk $north $south $west_north $west_south]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "floorplan: port [get_full_name $port] has no side"
    }
}
if {$pin_def eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    place_pins_from_def $pin_def
}

save_checkpoint floorplan
