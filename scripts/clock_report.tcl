# Clock insertion, skew and macro lead at SS and FF: the hand-off clock report
# Input: CLOCK_STAGE (default final), or CLOCK_NETLIST and CLOCK_SDC for a test case

source flow/backend_common.tcl
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
file mkdir $backend_dir/handoff
set report_file [setting CLOCK_REPORT $backend_dir/handoff/$design_top.clock.txt]
set sdc_file [setting CLOCK_SDC $func_sdc]

# Targets, and the largest lead of a macro over its registers at FF
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set lead_limit_ff_ps 12.0
set macro_count [expr {4 * [llength $macro_groups]}]

# Design and parasitics
if {[info exists ::env(CLOCK_NETLIST)]} {
    read_corner_views
    read_verilog $::env(CLOCK_NETLIST)
    link_design $design_top
} else {
    load_stage $backend_dir [setting CLOCK_STAGE final]
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set routed 0
set placed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$routed} {
    set spef $backend_dir/reports/clock_report.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} elseif {$placed} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set parasitics "none (netlist only)"
}

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock report: no $clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set failures {}
set macro_arrival {}
set out [open $report_file w]
puts $out "$design_top clock report, parasitics: $parasitics"
puts $out "Times in ps, rising edge, midway between early and late arrival."
puts $out ""

foreach clock {clk ring_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops]} {
        lappend failures "$clock reaches no register"
        continue
    }
    foreach corner $timing_corners {
        set flop_times [lmap pin $flops {arrival $pin $clock $corner}]
        set macro_times [lmap pin $macros {arrival $pin $clock $corner}]
        set all_times [concat $flop_times $macro_times]
        set insertion_min [tcl::mathfunc::min {*}$all_times]
        set insertion_max [tcl::mathfunc::max {*}$all_times]
        set skew [expr {$insertion_max - $insertion_min}]
        set tree_skew [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
        puts $out [format "%s %s: %d flops, %d macros, insertion %.1f to %.1f (mean %.1f), skew %.1f, tree skew (flops) %.1f" \
            $clock $corner [llength $flops] [llength $macros] $insertion_min $insertion_max [mean $all_times] $skew $tree_skew]
        if {$insertion_max > $insertion_limit_ps} {
            lappend failures [format "%s %s insertion %.1f ps over %.0f" $clock $corner $insertion_max $insertion_limit_ps]
        }
        if {$skew > $skew_limit_ps} {
            lappend failures [format "%s %s skew %.1f ps over %.0f" $clock $corner $skew $skew_limit_ps]
        }
        foreach pin $macros time $macro_times {
            dict set macro_arrival [get_full_name $pin] $corner $time
        }
    }
}
puts $out ""

# Macro clock pins. The lead is the mean arrival of the registers that
# launch into a macro less the macro's own.
puts $out [format "%-48s %8s %8s %8s %8s" "macro clock pin" SS FF lead_SS lead_FF]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == clk"]
if {[llength $macro_pins] != $macro_count} {
    lappend failures "[llength $macro_pins] macro clock pins, expected $macro_count"
}
set leads {}
foreach pin [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    set name [get_full_name $pin]
    if {![dict exists $macro_arrival $name]} {
        lappend failures "$name has no clk arrival"
        continue
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && name != clk"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend registers $start
        }
    }
    if {![llength $registers]} {
        lappend failures "no register launches into $name"
        continue
    }
    set line [format "%-48s" $name]
    foreach corner $timing_corners {
        append line [format " %8.1f" [dict get $macro_arrival $name $corner]]
    }
    foreach corner $timing_corners {
        set lead [expr {[mean [lmap register $registers {arrival $register clk $corner}]] - [dict get $macro_arrival $name $corner]}]
        append line [format " %8.1f" $lead]
        dict lappend leads $corner $lead
        if {$corner eq "FF" && $lead > $lead_limit_ff_ps} {
            lappend failures [format "%s leads its registers by %.1f ps at FF, over %.0f" $name $lead $lead_limit_ff_ps]
        }
    }
    puts $out $line
}
puts $out ""
dict for {corner values} $leads {
    puts $out [format "macro lead %s: %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out ""
foreach failure $failures {
    puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "clock report: FAIL" : "clock report: PASS"}]
close $out

set channel [open $report_file]
puts [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
