# Rehearsal of a metal-only change on the 1.4 layout: function unchanged.
# The spare NAND2 nearest u_seq.status_solve_time[8] takes the output nets
# of the two nearest 1.3 gates as its inputs, and its output stays open. The
# spare scan flop nearest the same register joins that register's clock
# leaf, with D, SE and SI left on their tie.
set block [ord::get_db_block]
set register [$block findInst {u_seq.status_solve_time[8]$_DFFE_PP_}]
if {$register eq "NULL"} {
    error "rehearsal: no register u_seq.status_solve_time\[8\]"
}
lassign [$register getLocation] register_x register_y

proc nearest {pattern} {
    global block register_x register_y
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set nand [nearest spare_g*_nand2?]
lassign [$nand getLocation] nand_x nand_y
set sources {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![regexp {^(INV|NAND|NOR|AND|OR|AO|OA)} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend sources [list [expr {abs($x - $nand_x) + abs($y - $nand_y)}] [[$output getNet] getName]]
}
lassign [lsort -real -index 0 $sources] first second
set flop [nearest spare_f*_sdfh?]
set leaf [[$register findITerm CLK] getNet]

set metal_changes [list \
    [list [$nand getName] A [lindex $first 1]] \
    [list [$nand getName] B [lindex $second 1]] \
    [list [$flop getName] CLK [$leaf getName]]]
puts "rehearsal: $metal_changes"
