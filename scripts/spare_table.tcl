# Spare-cell table of a final database: one row for each spare and tie cell,
# with its place and the tie net of each input. After a metal-only change
# (SPARE_TABLE_CHANGES, the change record) a column tells which cells the
# change used.

source flow/backend_common.tcl
load_stage $backend_dir final
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table_file $backend_dir/handoff/$design_top.spares.tsv
file mkdir [file dirname $table_file]

# Cells that the change record names
set used {}
set changes_file [expr {[info exists ::env(SPARE_TABLE_CHANGES)] ? $::env(SPARE_TABLE_CHANGES) : ""}]
if {$changes_file ne ""} {
    set record [open $changes_file]
    foreach line [split [read $record] \n] {
        if {[regexp {^(\S+)/\S+ \S+ -> \S+$} $line -> name]} {
            dict set used $name 1
        } elseif {$line ne "" && ![string match "routed again after DRT-1231: *" $line]} {
            error "spare table: unparsed line in $changes_file: $line"
        }
    }
    close $record
    if {![dict size $used]} {
        error "spare table: $changes_file records no change"
    }
}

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
    set row [list $name [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] \
        [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $pool [join $inputs ,] [join $outputs ,]]
    if {$changes_file ne ""} {
        lappend row [expr {[dict exists $used $name] ? "yes" : "no"}]
    }
    lappend rows $row
}
if {![llength $rows]} {
    error "spare table: no spare cell in $backend_dir/final"
}

set columns {name cell x_um y_um orient pool inputs outputs}
if {$changes_file ne ""} {
    lappend columns used
}
set out [open $table_file w]
puts $out [join $columns \t]
foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
}
close $out
set marked [llength [lsearch -all -index end $rows yes]]
puts "spare table: [llength $rows] cells in $table_file[expr {$changes_file ne "" ? ", $marked used" : ""}]"
