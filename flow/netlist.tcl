# Netlist of the placed design, for the equivalence check

source flow/common.tcl
load_checkpoint detail_place

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical_only [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/detail_place.v
