# Endpoints that a stage's hold buffers serve, by macro and by module

source flow/backend_common.tcl
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set stages [setting HOLD_STAGES eco]
set database_stage [setting HOLD_DATABASE final]
set report_file [setting HOLD_REPORT $backend_dir/reports/hold_cells_[join $stages _].txt]

# Design, constraints and parasitics
load_stage $backend_dir $database_stage
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $backend_dir/reports/hold_cells.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Buffers named by the stage lists
set buffers {}
set missing {}
set listed 0
foreach stage $stages {
    set list_file $backend_dir/hold_cells/$stage.txt
    if {![file exists $list_file]} {
        error "hold cells report: no hold cell list $list_file"
    }
    set channel [open $list_file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> step name master]} {
            error "hold cells report: $list_file:$number: unparsed line: $line"
        }
        incr listed
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
        } else {
            lappend buffers $inst
        }
    }
    close $channel
}
if {!$listed} {
    error "hold cells report: the lists of $stages name no buffer"
}
if {![llength $buffers]} {
    error "hold cells report: none of the $listed listed buffers is in $database_stage"
}

# Macros, and the ECO's series buffer on a macro clock
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    set delay -
    foreach driver [[[$inst findITerm clk] getNet] getITerms] {
        if {[$driver isOutputSignal] && [regexp {^clock_macro_delay\d+_(.*)$} [[$driver getInst] getName] -> target]
                && $target eq $name} {
            set delay [regsub {_ASAP7_75t_.*} [[[$driver getInst] getMaster] getName] {}]
        }
    }
    dict set macros $name delay $delay
}
set macro_count [expr {4 * [llength $macro_groups]}]
if {[dict size $macros] != $macro_count} {
    error "hold cells report: [dict size $macros] macros, expected $macro_count"
}

# Clock arrival at FF of each macro, and its lead over the registers that
# launch into it, as the clock report measures them
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold cells report: no clk arrival at [get_full_name $pin] at FF"
    }
    return [expr {($early + $late) / 2}]
}

dict for {name macro} $macros {
    set arrival [clock_arrival [get_pins $name/clk]]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend launch [clock_arrival $start]
        }
    }
    if {![llength $launch]} {
        error "hold cells report: no register launches into $name"
    }
    dict set macros $name arrival $arrival
    dict set macros $name lead [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch]) - $arrival}]
}

# Sinks behind each buffer, through further buffers. A logic cell's input
# stands for the timing endpoints of its fan-out cone.
proc pin_kind {pin} {
    global macro_master
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set library_cell [lindex [get_lib_cells -of_objects $cell] 0]
    if {[get_property $cell ref_name] eq $macro_master} {
        return macro
    } elseif {[get_property $library_cell is_clock_gate]} {
        return "clock gate"
    } elseif {[get_property $library_cell is_sequential]} {
        return register
    }
    return logic
}

set served {}
set endpoints {}
foreach buffer $buffers {
    set queue [list $buffer]
    set sinks {}
    set logic {}
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach output [$cell getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set pin [sta::db_to_sta_pin $sink]
                if {[regexp {^(BUF|HB)} [[[$sink getInst] getMaster] getName]]} {
                    lappend queue [$sink getInst]
                } elseif {[pin_kind $pin] ne "logic"} {
                    lappend sinks $pin
                } else {
                    lappend logic [get_full_name [get_cells -of_objects $pin]]
                    lappend sinks {*}[get_fanout -from $pin -endpoints_only -flat]
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] ne "INPUT"} {
                    lappend sinks [sta::db_to_sta_pin $port]
                }
            }
        }
    }
    foreach pin $sinks {
        dict set endpoints [get_full_name $pin] object $pin
    }
    dict set served [$buffer getName] [dict create master [[$buffer getMaster] getName] \
        endpoints [lsort -unique [lmap pin $sinks {get_full_name $pin}]] logic [lsort -unique $logic]]
}
if {![dict size $endpoints]} {
    error "hold cells report: the buffers reach no endpoint"
}

# Hold slack at FF of every endpoint served
set objects [lmap {name entry} $endpoints {dict get $entry object}]
set path_ends [find_timing_paths -path_delay min -scene FF -to $objects -group_path_count [llength $objects] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed 0
foreach path_end $path_ends {
    set name [get_full_name [[$path_end vertex] pin]]
    if {[dict exists $endpoints $name]} {
        dict set endpoints $name slack [sta::time_sta_ui [$path_end slack]]
        incr timed
    }
}
if {!$timed} {
    error "hold cells report: no hold path at FF ends at the [llength $objects] endpoints"
}

proc slack_of {name} {
    global endpoints
    return [expr {[dict exists $endpoints $name slack] ? [dict get $endpoints $name slack] : "inf"}]
}

proc slack_text {slack} {
    return [expr {$slack eq "inf" ? "-" : [format %.1f $slack]}]
}

# Endpoint groups: a macro with its pin buses, or the module of a register
# or clock gate with its pins, or an output bus
dict for {name entry} $endpoints {
    set pin [dict get $entry object]
    set kind [pin_kind $pin]
    if {$kind eq "port"} {
        set group [regsub {\[\d+\]$} $name {}]
        set detail port
    } else {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set detail [get_property $pin lib_pin_name]
        if {$kind eq "macro"} {
            set group $cell
            set detail [regsub {\[\d+\]$} $detail {}]
        } elseif {[string first . $cell] < 0} {
            set group "(top)"
        } else {
            set group [regsub {\.[^.]*$} $cell {}]
        }
    }
    if {$kind ne "macro"} {
        set class $kind
    } elseif {[dict get $macros $group delay] eq "-"} {
        set class "other macro"
    } else {
        set class "delayed macro"
    }
    dict set endpoints $name group $group
    dict set endpoints $name detail $detail
    dict set endpoints $name class $class
}

# The tightest endpoint of a buffer is the one it most likely went in for
set classes {{delayed macro} {other macro} register {clock gate} port logic}
set class_titles {{delayed macro} "delayed macros' inputs" {other macro} "other macros' inputs"
    register "register inputs" {clock gate} "clock gate inputs" port "output ports" logic "other cells' inputs"}
foreach class $classes {
    dict set by_class $class 0
    dict set by_tightest $class 0
}
set unreached 0
set groups {}
dict for {buffer entry} $served {
    set tightest ""
    set best inf
    foreach name [dict get $entry endpoints] {
        if {$tightest eq "" || [slack_of $name] < $best} {
            set tightest $name
            set best [slack_of $name]
        }
    }
    dict set served $buffer tightest $tightest
    if {$tightest eq ""} {
        incr unreached
        continue
    }
    dict incr by_tightest [dict get $endpoints $tightest class]
    foreach class [lsort -unique [lmap name [dict get $entry endpoints] {dict get $endpoints $name class}]] {
        dict incr by_class $class
    }
    foreach name [dict get $entry endpoints] {
        dict set groups [dict get $endpoints $name group] buffers $buffer 1
    }
    dict set groups [dict get $endpoints $tightest group] tightest $buffer 1
}
dict for {name entry} $endpoints {
    set group [dict get $entry group]
    dict set groups $group kind [dict get $entry class]
    dict set groups $group endpoints $name 1
    set detail [dict get $entry detail]
    set count [expr {[dict exists $groups $group details $detail] ? [dict get $groups $group details $detail] : 0}]
    dict set groups $group details $detail [incr count]
}

proc group_columns {group} {
    global groups
    set entry [dict get $groups $group]
    set buffers [dict size [dict get $entry buffers]]
    set tightest [expr {[dict exists $entry tightest] ? [dict size [dict get $entry tightest]] : 0}]
    set names [dict keys [dict get $entry endpoints]]
    set worst [tcl::mathfunc::min {*}[lmap name $names {slack_of $name}]]
    set details {}
    foreach detail [lsort -dictionary [dict keys [dict get $entry details]]] {
        lappend details "$detail [dict get $entry details $detail]"
    }
    return [format "%7d %8d %9d %8s  %s" $buffers $tightest [llength $names] [slack_text $worst] [join $details ", "]]
}

# Report
set out [open $report_file w]
puts $out "$design_top hold buffers of [join $stages {, }] in $database_stage, parasitics: $parasitics"
puts $out "[llength $buffers] of $listed listed buffers in the database, [dict size $endpoints] endpoints served,\
    hold slack at FF in ps"
foreach name $missing {
    puts $out "not in the database: $name"
}
puts $out ""

puts $out [format "%-28s %8s %9s" "buffers serving" any tightest]
foreach class $classes {
    puts $out [format "%-28s %8d %9d" "  [dict get $class_titles $class]" [dict get $by_class $class] [dict get $by_tightest $class]]
}
puts $out [format "%-28s %8d %9d" "  no endpoint" $unreached $unreached]
puts $out ""

puts $out [format "%-28s %-11s %6s %7s %7s %8s %9s %8s  %s" macro "clock delay" clk_FF lead_FF buffers tightest endpoints \
    worst_FF pins]
foreach name [lsort -dictionary [dict keys $macros]] {
    set macro [dict get $macros $name]
    set line [format "%-28s %-11s %6.1f %7.1f" $name [dict get $macro delay] [dict get $macro arrival] [dict get $macro lead]]
    if {[dict exists $groups $name]} {
        puts $out "$line [group_columns $name]"
    } else {
        puts $out [format "%s %7d %8d %9d %8s" $line 0 0 0 -]
    }
}
puts $out ""

puts $out [format "%-52s %7s %8s %9s %8s  %s" "module or output bus" buffers tightest endpoints worst_FF pins]
foreach group [lsort -dictionary [dict keys $groups]] {
    if {[dict get $groups $group kind] ni {{delayed macro} {other macro}}} {
        puts $out [format "%-52s %s" $group [group_columns $group]]
    }
}
puts $out ""

puts $out [format "%-12s %-18s %9s %8s  %-60s %s" buffer cell endpoints worst_FF "tightest endpoint" "through logic"]
foreach buffer [lsort -dictionary [dict keys $served]] {
    set entry [dict get $served $buffer]
    set tightest [dict get $entry tightest]
    set line [format "%-12s %-18s %9d %8s  %-60s %s" $buffer [dict get $entry master] [llength [dict get $entry endpoints]] \
        [slack_text [slack_of $tightest]] [expr {$tightest eq "" ? "-" : $tightest}] [join [dict get $entry logic] " "]]
    puts $out [string trimright $line]
}
close $out

set channel [open $report_file]
puts [read $channel]
close $channel
