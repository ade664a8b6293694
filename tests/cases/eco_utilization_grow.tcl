# expect: utilization
# An ECO that adds 1,200 flops (about 350 um2) to the routed block, which
# must take its utilization over the limit
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
for {set i 0} {$i < 1200} {incr i} {
    odb::dbInst_create $block $master eco_case_flop_$i
}
