# expect: takes the copy low in reset
# The change list on a layout where one clock gate's forcing pin sits on the
# port gates' net of the core copy tree, which is low in reset: the list
# must stop
set block [ord::get_db_block]
set copy [$block findInst {u_rst_core.rst_copy_n$_DFF_PN0_}]
set low ""
set nets [list [list [[$copy findITerm QN] getNet] 1]]
set pins {}
while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net high
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set inverts [string match INV* $master]
            set out [[$inst findITerm Y] getNet]
            if {$inverts && $high} {
                foreach load [$out getITerms] {
                    if {[$load isInputSignal] && [string match AND* [[[$load getInst] getMaster] getName]]} {
                        set low $out
                    }
                }
            }
            lappend nets [list $out [expr {$inverts ? !$high : $high}]]
        } elseif {$high && [string match AO* $master]} {
            lappend pins $iterm
        }
    }
}
if {$low eq "" || ![llength $pins]} {
    error "case: no port gate net or no forcing pin in the copy tree"
}
set pin [lindex $pins 0]
$pin disconnect
$pin connect $low
source flow/reset_changes.tcl
