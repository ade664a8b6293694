# Power grid: M1 and M2 rails, M5 and M6 straps over the whole core, M7
# straps that are the block's supply pins

source flow/common.tcl
load_checkpoint tapcell

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width_um -pitch $m5_pitch_um -offset [expr {$m5_pitch_um / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width_um -pitch $m6_pitch_um -offset [expr {$m6_pitch_um / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width_um -pitch $m7_pitch_um -offset [expr {$m7_pitch_um / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins on M4 join the M5 straps that pass over them
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint pdn
