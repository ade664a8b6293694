# langen_ffs scan shift mode (ps, fF)
#
# The core clock's period (ps) is the speed grade's one parameter: a grade's
# own constraints set langen_clk_period and source this file, so that every
# other line is shared. Without it, the 1.0 GHz part.

source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set clk_period [expr {[info exists ::langen_clk_period] ? $::langen_clk_period : 1000}]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# Shift mode holds scan_en high: every scan flop loads its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Core ports and core chains
set outside [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {tgt_* phs_* scan_en}]
set core_out [get_ports -filter "direction == output" {tgt_* phs_*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
foreach ports [list $core_in $core_scan_in] {
    set_input_delay {*}$outside -max 3000 $ports
    set_input_delay {*}$outside -min 0 $ports
}
foreach ports [list $core_out $core_scan_out] {
    set_output_delay {*}$outside -max 3000 $ports
    set_output_delay {*}$outside -min 0 $ports
}

# Ring ports and ring chain
set outside [at_mean_arrival ring_clk]
set ring_in_ports [get_ports {ring_sel ring_in scan_in[8]}]
set ring_out_ports [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$outside -max 3000 $ring_in_ports
set_input_delay {*}$outside -min 0 $ring_in_ports
set_output_delay {*}$outside -max 3000 $ring_out_ports
set_output_delay {*}$outside -min 0 $ring_out_ports

# Resets
# rst_n and rst_ring_n are asynchronous and reach only the reset
# synchronizers: bound the wire to one core period, as in functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Reset assertion is asynchronous and release is synchronized, so the removal
# check at the synchronizer's first flop has no meaning.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Crossings
# clk and ring_clk stay asynchronous in shift. No chain crosses, and the
# functional crossings keep the bound of functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the crossings back into clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
