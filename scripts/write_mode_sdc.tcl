# One mode's constraints as sign-off reads them, on a synthesized netlist,
# written back with every object resolved. Stops on a name that matches
# nothing and on any warning or error while reading.
#   SDC_NETLIST  netlist of the top
#   SDC_FILE     constraints to read
#   SDC_MODE     func or shift
#   SDC_OUT      written constraints

source flow/config.tcl
foreach name {SDC_NETLIST SDC_FILE SDC_MODE SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_mode_sdc: $name is not set"
        exit 1
    }
}
file delete $::env(SDC_OUT)

# Views and netlist
read_lef $tech_lef
foreach lef [list {*}$cell_lefs $macro_lef] {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $design_top

# The sign-off variant of the mode, before the clock tree
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 0
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set output [utl::teeStringEnd]
if {$failed} {
    puts "write_mode_sdc: FAIL $::env(SDC_FILE): $message"
    exit 1
}
set problems [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror|not found|matches nothing|no objects).*$} $output]
if {[llength $problems]} {
    puts "write_mode_sdc: FAIL $::env(SDC_FILE) in $::env(SDC_MODE):"
    foreach line $problems {
        puts "  $line"
    }
    exit 1
}
if {![llength [all_clocks]]} {
    puts "write_mode_sdc: FAIL $::env(SDC_FILE) defines no clock"
    exit 1
}

write_sdc $::env(SDC_OUT)
puts "write_mode_sdc: $::env(SDC_OUT) from $::env(SDC_FILE), mode $::env(SDC_MODE)"
