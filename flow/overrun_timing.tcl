# Slack of the paths that a metal-only change made: through each used
# spare's output and each moved pin, setup at SS and hold at FF, in one mode
# (TIMING_MODE func or shift). Writes reports/overrun_timing_MODE.txt.
source flow/backend_common.tcl
set mode $::env(TIMING_MODE)
load_stage $backend_dir [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "final"}]
if {$mode eq "shift"} {
    set func_sdc [string map {.func.sdc .shift.sdc} $func_sdc]
}
read_backend_timing 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/reports/overrun_timing_$mode.spef
read_spef $backend_dir/reports/overrun_timing_$mode.spef

# Pins from the change record: each moved pin, and each used spare's output.
# TIMING_PINS names another list, one INSTANCE/PIN a line.
set pins {}
set record [open [expr {[info exists ::env(TIMING_PINS)] ? $::env(TIMING_PINS) : "$backend_dir/reports/metal_eco_changes.txt"}]]
set lines [split [read $record] \n]
foreach line $lines {
    if {[regexp {^(\S+)/(\S+) \S+ -> (\S+)$} $line -> inst pin net] || [regexp {^(\S+)/(\S+)$} $line -> inst pin]} {
        dict set pins $inst/$pin 1
    }
}
close $record

# and the driver of each 1.4 net that a moved pin left or joined, for the
# paths of its old loads
set block [ord::get_db_block]
foreach line $lines {
    if {![regexp {^\S+ (\S+) -> (\S+)$} $line -> old new]} {
        continue
    }
    foreach net_name [list $old $new] {
        set net [$block findNet $net_name]
        if {$net_name eq "-" || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![string match spare_* [$inst getName]]} {
                dict set pins [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
}
if {![dict size $pins]} {
    error "overrun timing: the change record lists no pin"
}

proc slack_through {pin delay corner} {
    with_output_to_variable text {
        report_checks -through [get_pins $pin] -path_delay $delay -scene $corner -format end
    }
    if {[regexp {No paths found} $text]} {
        return -
    }
    if {![regexp -line {^\s*(\S+).*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $text -> end required arrival slack]} {
        error "overrun timing: unread report for $pin\n$text"
    }
    return [list $slack $end]
}

set report [open $backend_dir/reports/overrun_timing_$mode.txt w]
set worst_setup inf
set worst_hold inf
foreach pin [lsort [dict keys $pins]] {
    set setup [slack_through $pin max SS]
    set hold [slack_through $pin min FF]
    foreach kind {setup hold} {
        set value [lindex [set $kind] 0]
        if {$value ne "-" && $value < [set worst_$kind]} {
            set worst_$kind $value
        }
    }
    puts $report [format "%-40s setup_SS %8s %-44s hold_FF %8s %s" $pin {*}[lrange [concat $setup -] 0 1] {*}[lrange [concat $hold -] 0 1]]
}
puts $report "worst setup_SS $worst_setup hold_FF $worst_hold"
close $report
puts "overrun timing $mode: [dict size $pins] pins, worst setup at SS $worst_setup ps, worst hold at FF $worst_hold ps"
