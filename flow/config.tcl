# Flow settings for langen_ffs, by stage

# Platform
set design_top langen_ffs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_master fakeram_256x128
set site_name asap7sc7p5t
set threads 8

# Vt flavors of the logic, as the cell names end (L = LVT, R = RVT).
# Synthesis, repair and fill use these alone.
set vt_flavors {L R}

# The clock tree's buffers are SLVT (SL): the stages from the tree on read
# that flavor's views too (lib_flavors), and keep it out of repair.
set clock_vt SL
set lib_flavors $vt_flavors

# Liberty files of one corner (SS, TT or FF), macro last
proc corner_libs {corner} {
    global lib_dir lib_flavors macro_master
    set names {L LVT R RVT SL SLVT}
    set files {}
    foreach flavor $lib_flavors {
        set vt [dict get $names $flavor]
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/$macro_master.lib
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lef $lef_dir/$macro_master.lef

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and scan
# flops come only from the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# Synthesis
set synth_corner SS

# Constraints: constraints/$sdc_name.func.sdc and .shift.sdc
set sdc_name $design_top

# Vt flavors that setup repair may give the logic (flow/backend_common.tcl,
# repair_setup); hold and design repair keep to vt_flavors
set setup_vts $vt_flavors

# Floorplan. The standard-cell area fixes the outline: 19,800 um2 from the
# first full synthesis, plus 12% for the scan swap and 13% for the clock
# tree, repair and hold buffers.
set cell_area_um2 24750
set utilization 0.52
set aspect_ratio 4.0
set core_margin_um 1.08
set min_channel_um 10.0
set island_min_um 60.0
set island_max_um 75.0
set macro_groups {eig wka tgt wkb hgt}
set macro_order {eig0 eig1 eig2 eig3 wka0 wka1 wka2 wka3 tgt0 tgt1 island tgt2 tgt3 wkb0 wkb1 wkb2 wkb3 hgt0 hgt1 hgt2 hgt3}
set macro_halo_y_um 0.54
# Rows stop 1.08 um short of every macro edge, pin edges too: flush rows put
# the M1 and M2 rails 2 nm into the macro obstruction, since the macro width
# is off the site grid. Back-to-back macros stand 0.54 um apart, because
# abutting ones break M4 spacing at their edges.
set macro_halo_x_um 1.08
set macro_back_gap_um 0.54
# The ring's cells stand in a region at the west end of the north band,
# beside their pins.
set ring_region_um {40.0 20.0}
set ring_modules {u_ring u_rst_ring}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set north_pins {tgt_* rst_n}
set south_pins {phs_*}
set west_ring_pins {ring_* rst_ring_n}
set west_scan_pins {scan_*}
set north_pin_span_um 60.0
set south_pin_span_um 60.0
# A DEF whose signal pins the layout takes as they stand, or empty for pins
# placed by the rules above
set pin_def ""

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# Power grid
set rail_width_um 0.018
set m5_width_um 0.12
set m5_pitch_um 2.16
set m6_width_um 0.288
set m6_pitch_um 4.32
set m7_width_um 0.544
set m7_pitch_um 10.8

# Scan
set scan_en_port scan_en
set core_chains 8
set core_clock clk
set ring_clock ring_clk
set scan_excluded_modules {ffs_reset_sync}
set scan_no_end_modules {ffs_sync}
set scan_en_max_fanout 64

# Placement
set place_density 0.62

# Speed grades: FLOW_GRADE names a file of settings, flow/grade_NAME.tcl,
# that overrides the ones above. Without it, the 1.0 GHz part.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source flow/grade_$::env(FLOW_GRADE).tcl
}
