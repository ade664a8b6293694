# expect: does not toggle the count
# The change list on a layout whose frame_count[0] D gate has B1 on another
# net, so the count edge can no longer be found there: the list must stop
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_seq.frame_count\\\[0\\\]$*} [$inst getName]]} {
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        set pin [$gate findITerm B1]
        set other [[$gate findITerm A1] getNet]
        $pin disconnect
        $pin connect $other
    }
}
source flow/overrun_changes.tcl
