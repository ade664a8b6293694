# Metal-only change on a final database: pins move between nets, cells stay

source flow/backend_common.tcl
set start_time [clock seconds]
load_stage $::env(METAL_ECO_BASE) final
read_backend_timing 1
set block [ord::get_db_block]
set record [open $backend_dir/reports/metal_eco_changes.txt w]

# Every cell of the base, fill and taps too, with master, place and orientation
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc check_cells {step} {
    global block original
    set changed {}
    set present 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $original $name]} {
            lappend changed "$name added"
            continue
        }
        incr present
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict get $original $name] ne $now} {
            lappend changed "$name from [dict get $original $name] to $now"
        }
    }
    set removed [expr {[dict size $original] - $present}]
    if {[llength $changed] || $removed} {
        error "metal eco: [llength $changed] cells added or changed and $removed removed after $step\
            ([join [lrange $changed 0 4] {, }]); only wires and vias may change"
    }
    puts "metal eco: $present cells of the base unchanged after $step"
}

# Change list: {INSTANCE PIN NET}, NET an existing net, a new one, or - for open
source $::env(METAL_ECO_CHANGES)
if {![info exists metal_changes] || ![llength $metal_changes]} {
    error "metal eco: $::env(METAL_ECO_CHANGES) sets no metal_changes"
}
set listed_open {}
set seen {}
foreach change $metal_changes {
    if {[llength $change] != 3} {
        error "metal eco: change \"$change\" is not {INSTANCE PIN NET}"
    }
    lassign $change name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal eco: $name/$pin is a supply pin"
    }
    if {[dict exists $seen $name/$pin]} {
        error "metal eco: $name/$pin is listed twice"
    }
    dict set seen $name/$pin 1
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        error "metal eco: $net_name is a supply net; constants come from the spare ties"
    }
    if {$net_name eq "-"} {
        dict set listed_open $name/$pin 1
    }
}

global_route -start_incremental

# Changes. The spares and their tie nets are dont_touch, which also holds
# their connections, so the flag is lifted for each change and put back.
set touched {}
set new_nets {}
set cells {}
foreach change $metal_changes {
    lassign $change name pin net_name
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [expr {$net_name eq "-" ? "NULL" : [$block findNet $net_name]}]
    if {$net_name ne "-" && $net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set new_nets $net_name 1
    }
    set flags {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL"} {
            lappend flags $object [$object isDoNotTouch]
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched $net_name 1
    }
    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }
    dict set cells $name 1
    puts $record "$name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}
puts "metal eco: [llength $metal_changes] pins changed on [dict size $cells] cells,\
    [dict size $touched] nets touched ([dict size $new_nets] new)"

# Inputs left open, other than those listed with -
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $listed_open $pin_name]} {
                lappend open $pin_name
            }
        }
    }
}
if {[llength $open]} {
    error "metal eco: [llength $open] inputs left open without a - in the list: [join [lrange $open 0 9] {, }]"
}

# Each touched net with a load has exactly one driver, so that a misspelt
# net name, which would make a new net, is caught here
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads && !$drivers)} {
        error "metal eco: net $net_name has $drivers drivers and $loads loads after the change"
    }
}
check_cells "the changes"

# Wires of the touched nets go, and only those nets are routed again
set destroyed 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "metal eco: wires of $destroyed of [dict size $touched] touched nets removed"
global_route -end_incremental

# Detailed route. A route can stop on a pin without access (DRT-1231) of a
# net that was not touched: that net loses its wires too, and the route
# runs again.
set cleared_nets {}
for {set try 1} {$try <= 3} {incr try} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
            -output_drc $backend_dir/reports/metal_eco_drc.rpt
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![string match *DRT-1231* "$message $log"]} {
        error $message
    }
    set cleared 0
    foreach word [regexp -all -inline {[^\s(),']+} "$message $log"] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
            set split [string last / $word]
            set inst [$block findInst [string range $word 0 $split-1]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $word $split+1 end]]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            }
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared_nets [$net getName]
            incr cleared
        }
    }
    puts "metal eco: DRT-1231 in try $try, wires of $cleared more nets removed"
    if {!$cleared} {
        error $message
    }
    if {$try == 3} {
        error "metal eco: detailed route stopped three times on DRT-1231"
    }
}
foreach net_name $cleared_nets {
    puts $record "routed again after DRT-1231: $net_name"
}

# Checks
check_cells routing
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $backend_dir/reports/metal_eco_antenna.rpt]
puts "metal eco: $violations routing violations, $antennas antenna violations"
close $record
if {$violations > 0 || $antennas > 0} {
    save_stage metal_eco_failed
    error "metal eco: $violations routing and $antennas antenna violations left"
}

# Timing on extracted wires, for the record only: nothing is repaired
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/reports/metal_eco.spef
read_spef $backend_dir/reports/metal_eco.spef
report_corner_timing metal_eco

save_stage metal_eco
file mkdir $backend_dir/handoff
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $backend_dir/handoff/$design_top.v
puts "metal eco: run time [expr {[clock seconds] - $start_time}] s"
