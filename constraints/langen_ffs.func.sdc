# langen_ffs functional mode (ps, fF)
#
# The core clock's period (ps) is the speed grade's one parameter: a grade's
# own constraints set langen_clk_period and source this file, so that every
# other line is shared. Without it, the 1.0 GHz part.

source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set signoff_run [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

set clk_period [expr {[info exists ::langen_clk_period] ? $::langen_clk_period : 1000}]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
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
if {$signoff_run} {
    # Functional mode holds scan_en low, so scan flops load their data.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Target port (north)
set outside [at_mean_arrival clk]
set tgt_in [get_ports -filter "direction == input" tgt_*]
set tgt_out [get_ports -filter "direction == output" tgt_*]
set_input_delay {*}$outside -max 400 $tgt_in
set_input_delay {*}$outside -min 0 $tgt_in
set_output_delay {*}$outside -max 400 $tgt_out
set_output_delay {*}$outside -min 0 $tgt_out

# Phase port (south)
set phs_in [get_ports -filter "direction == input" phs_*]
set phs_out [get_ports -filter "direction == output" phs_*]
set_input_delay {*}$outside -max 450 $phs_in
set_input_delay {*}$outside -min 0 $phs_in
set_output_delay {*}$outside -max 450 $phs_out
set_output_delay {*}$outside -min 0 $phs_out

# Register ring (west)
set outside [at_mean_arrival ring_clk]
set ring_in_ports [get_ports {ring_sel ring_in}]
set ring_out_ports [get_ports {ring_out}]
set_input_delay {*}$outside -max 5000 $ring_in_ports
set_input_delay {*}$outside -min 0 $ring_in_ports
set_output_delay {*}$outside -max 5000 $ring_out_ports
set_output_delay {*}$outside -min 0 $ring_out_ports

# Scan ports
if {$signoff_run} {
    # The scan ports carry nothing in functional mode, where scan_en is low,
    # so they have no budget: bound their wires to one core period.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # An idle scan input has no hold relation to the clock.
    set_false_path -hold -from [get_ports {scan_in[*]}]
} else {
    # The flow leaves scan_en free and times the shift paths at the core
    # clock, so that they are repaired with the rest.
    set outside [at_mean_arrival clk]
    set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay {*}$outside -max 400 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    # Scan inputs change only in shift, at the 10 ns shift clock with 3 ns
    # outside, so their trees get the rest of that period.
    set_max_delay 7000 -from $scan_inputs
    # The ring's chain shifts on ring_clk, as in the shift mode's
    # constraints; timed against clk, its scan input's hold was a crossing
    # and went unrepaired.
    set outside [at_mean_arrival ring_clk]
    set ring_scan_in [get_ports {scan_in[8]}]
    set_input_delay {*}$outside -max 400 $ring_scan_in
    set_input_delay {*}$outside -min 0 $ring_scan_in
    set_max_delay 7000 -from $ring_scan_in
}
# The scan outputs carry nothing in functional mode: one core period.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Resets
# rst_n and rst_ring_n are asynchronous and reach only the reset
# synchronizers: bound the wire to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Reset assertion is asynchronous and release is synchronized, so the removal
# check at the synchronizer's first flop has no meaning.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Crossings
# clk and ring_clk are asynchronous. Every crossing into ring_clk is a
# two-flop synchronizer or data that the ring handshake holds still, so it
# only needs a bound of one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the crossings back into clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
