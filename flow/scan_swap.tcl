# Scan swap: every flop but the reset synchronizers becomes its scan twin,
# with the scan enable on SE. Chains are stitched after global placement.

source flow/common.tcl
load_checkpoint pdn
set block [ord::get_db_block]
set db [ord::get_db]

set excluded [module_instances $scan_excluded_modules]
set scan_en_net [[$block findBTerm $scan_en_port] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_swap: port $scan_en_port has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Flops and latches; clock gates stay as they are
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
    }
    if {[kept_owner [$inst getName] $excluded] ne ""} {
        incr kept
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge size flavor]} {
        error "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [$inst getName] ($master)"
    }

    # The twin has two more pins, so it replaces the flop under its name
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin $name.scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept left in [dict size $excluded] reset synchronizers"
if {$kept == 0} {
    error "scan_swap: no reset synchronizer found"
}

save_checkpoint scan_swap
