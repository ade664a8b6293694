# expect: utilization
# 7,000 more flops (about 2,040 um2, 2% of the core) on the grade's placed
# design, which must take its utilization over the limit
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
for {set i 0} {$i < 7000} {incr i} {
    odb::dbInst_create $block $master grade_case_flop_$i
}
