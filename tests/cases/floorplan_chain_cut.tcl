# expect: scan_chains
# One scan flop with its scan input left open
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        lappend flops $scan_input
    }
}
[lindex $flops [expr {[llength $flops] / 2}]] disconnect
