# Global placement, timing driven

source flow/common.tcl
load_checkpoint scan_swap
read_timing_setup

# Register ring region, west end of the north band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $ring_region_um ring_width ring_height
set region [odb::dbRegion_create $block ring_west]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($ring_height * $dbu)}] \
    [expr {[$core xMin] + round($ring_width * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region ring_west]
set ring_cells 0
foreach inst [$block getInsts] {
    foreach module $ring_modules {
        if {[string match "$module.*" [$inst getName]]} {
            $group addInst $inst
            incr ring_cells
        }
    }
}
if {$ring_cells == 0} {
    error "global_place: no cell of $ring_modules found for the ring region"
}
puts "global_place: $ring_cells ring cells in the ring region"

global_placement -timing_driven -density $place_density
connect_supplies
report_stage global_place

save_checkpoint global_place
