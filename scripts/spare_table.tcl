# Spare-cell table of a final database: one row for each spare and tie cell,
# with its place and the tie net of each input

source flow/backend_common.tcl
load_stage $backend_dir final
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table_file $backend_dir/handoff/$design_top.spares.tsv
file mkdir [file dirname $table_file]

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_} $name -> pool]} {
        continue
    }
    lassign [$inst getLocation] x y
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            lappend inputs "$pin=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs "$pin=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
    }
    lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] \
        [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $pool [join $inputs ,] [join $outputs ,]]
}
if {![llength $rows]} {
    error "spare table: no spare cell in $backend_dir/final"
}

set out [open $table_file w]
puts $out [join {name cell x_um y_um orient pool inputs outputs} \t]
foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
}
close $out
puts "spare table: [llength $rows] cells in $table_file"
