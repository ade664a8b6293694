# Spare-cell pools added to the 1.3 final database

source flow/backend_common.tcl
load_stage $::env(ECO_BASE) final
read_backend_timing 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $backend_dir/spares_edits.tcl
set record [open $backend_dir/reports/spares_edits.txt w]

# 1.3 cells with their master, place and orientation; fill is placed again
set original {}
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

remove_fillers
global_route -start_incremental

# Cells and tie cells at their pool's centre, then tie nets
set centres {}
foreach pool $spare_pools {
    lassign $pool name class x y
    dict set centres $name [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
}
set spares {}
foreach cell [concat $spare_cells [lmap tie $spare_ties {lrange $tie 0 2}]] {
    lassign $cell name master pool
    if {[$block findInst $name] ne "NULL"} {
        error "spares: $name is in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: no master $master for $name"
    }
    $inst setLocation {*}[dict get $centres $pool]
    $inst setPlacementStatus PLACED
    lappend spares $inst
}
foreach tie $spare_ties {
    lassign $tie name master pool net_name
    set net [odb::dbNet_create $block $net_name]
    [[$block findInst $name] getFirstOutput] connect $net
}
foreach connection $spare_pins {
    lassign $connection name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "spares: $name/$pin is missing or connected"
    }
    $iterm connect [$block findNet $net_name]
}

# Repair must leave the spares and their ties alone
foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
}
puts "spares: [llength $spare_cells] spare cells and [llength $spare_ties] tie cells in [llength $spare_pools] pools"

# Legalization moves only the new cells: the 1.3 cells are locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
proc check_original {step} {
    global block original record
    set changed 0
    set present 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original $name]} {
            incr present
            if {[dict get $original $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                puts $record "changed $name in $step"
                incr changed
            }
        }
    }
    set removed [expr {[dict size $original] - $present}]
    if {$changed || $removed} {
        error "spares: $changed cells of the 1.3 layout changed and $removed went in $step"
    }
}
check_original legalization

# The spares stay where they are from here on, in this stage and in any
# later metal-only change
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# Distance of each spare from its pool's centre
set spread 0.0
foreach inst $spares {
    regexp {^spare_([a-z0-9]+)_} [$inst getName] -> pool
    lassign [dict get $centres $pool] x y
    lassign [$inst getLocation] inst_x inst_y
    set spread [expr {max($spread, (abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu))}]
}
puts $record [format "spread %.2f um" $spread]
puts [format "spares: every spare within %.2f um of its pool's centre" $spread]

connect_supplies
global_route -end_incremental -congestion_report_file $backend_dir/reports/spares_congestion.rpt

# Detailed route. A route can stop on a pin without access (DRT-1231) of a
# net that was not touched: that net loses its wires too, and the route
# runs again.
proc route_detail {} {
    global min_routing_layer max_routing_layer backend_dir block
    for {set try 1} {$try <= 3} {incr try} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                -output_drc $backend_dir/reports/spares_drc.rpt
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* "$message $log"]} {
            error $message
        }
        set cleared 0
        foreach word [regexp -all -inline {[^\s(),']+} "$message $log"] {
            set net [$block findNet $word]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "spares: DRT-1231 in try $try, wires of $cleared more nets removed"
        if {!$cleared} {
            error $message
        }
    }
    error "spares: detailed route stopped three times on DRT-1231"
}
route_detail

# Fill again
set fill_cells {}
foreach flavor $vt_flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}
lappend fill_cells FILLER_ASAP7_75t_$clock_vt FILLERxp5_ASAP7_75t_$clock_vt
filler_placement $fill_cells
connect_supplies
check_placement
route_detail

# Checks
check_original "routing and fill"
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $backend_dir/reports/spares_antenna.rpt]
puts "spares: $violations routing violations, $antennas antenna violations"
close $record
if {$violations > 0 || $antennas > 0} {
    save_stage spares_failed
    error "spares: $violations routing and $antennas antenna violations left"
}
save_stage spares
