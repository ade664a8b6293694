# Shared by the layout stages

source flow/config.tcl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set synth_netlist $build_dir/synth/$design_top.v
set synth_hierarchy $build_dir/synth/$design_top.hier.v
set func_sdc constraints/$sdc_name.func.sdc
set_thread_count $threads

proc read_views {} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
}

# A checkpoint is an .odb for the next stage in the same tool, and a DEF for
# any other tool, which can't read that .odb.
proc save_checkpoint {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    set marker [open $build_dir/$stage.tool w]
    puts $marker [file tail [info nameofexecutable]]
    close $marker
}

proc load_checkpoint {stage} {
    global build_dir
    read_views
    set marker [open $build_dir/$stage.tool]
    set writer [string trim [read $marker]]
    close $marker
    if {$writer eq [file tail [info nameofexecutable]]} {
        read_db $build_dir/$stage.odb
    } else {
        read_def $build_dir/$stage.def
    }
}

# Constraints, parasitics and cells for repair. A name in the constraints
# that matches nothing stops the stage.
proc read_timing_setup {} {
    global func_sdc platform_dir dont_use_cells min_routing_layer max_routing_layer
    utl::teeStringBegin
    read_sdc $func_sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|matches nothing|no objects).*$} $messages line]} {
        error "constraints: $line"
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Every timing endpoint has a constraint, or the stage stops
proc require_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set messages [utl::teeStringEnd]
    if {[regexp {There are (\d+) unconstrained endpoints} $messages -> count]} {
        error "$count unconstrained endpoints"
    }
}

# Supply pins of every cell, those of new buffers too
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Setup WNS and TNS at SS with placement parasitics, cells and utilization
proc report_stage {stage} {
    global build_dir macro_master tap_master
    estimate_parasitics -placement
    set wns [expr {min(0.0, [sta::worst_slack -max])}]
    set tns [sta::total_negative_slack -max]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] eq $macro_master} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getName] eq $tap_master} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set report $build_dir/reports/$stage.txt
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [format "setup_wns_ps %.1f" $wns]
    puts $channel [format "setup_tns_ps %.1f" $tns]
    puts $channel "cells $cells"
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "tap_area_um2 %.1f" $tap_area]
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    puts $channel [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts $channel [format "utilization_pct %.1f" $utilization]
    close $channel
    report_checks -path_delay max -group_path_count 5 > $build_dir/reports/$stage.paths.txt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d cells, %.0f um2, utilization %.1f%%" \
        $stage $wns $tns $cells $cell_area $utilization]
}

# Instances of the named modules, read from the hierarchical netlist, in
# which synthesis keeps them as modules: {instance module ..}. Variants of a
# module carry a suffix ($1, __hash).
proc module_instances {modules} {
    global synth_hierarchy
    set channel [open $synth_hierarchy]
    set text [read $channel]
    close $channel
    set pattern {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(}
    set found {}
    foreach {line module name} [regexp -all -inline -line $pattern $text] {
        set base [regsub {(\$\d+|__\w+)$} $module ""]
        if {$base in $modules} {
            dict set found [string map {\\ ""} $name] $base
        }
    }
    return $found
}

# The instance of one of those modules that holds a cell, or empty
proc kept_owner {inst_name owners} {
    set name [string map {\\ ""} $inst_name]
    foreach owner [dict keys $owners] {
        if {[string first $owner. $name] == 0} {
            return $owner
        }
    }
    return ""
}
