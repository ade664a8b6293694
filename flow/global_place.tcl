# Global placement, timing driven

source flow/common.tcl
load_checkpoint scan_swap
read_timing_setup

global_placement -timing_driven -density $place_density
connect_supplies
report_stage global_place

save_checkpoint global_place
