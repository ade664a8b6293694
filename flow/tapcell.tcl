# Taps and end caps

source flow/common.tcl
load_checkpoint floorplan

# Rows are cut flush with the pin-facing macro edges, which need no halo
tapcell -distance $tap_distance_um \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 0 \
    -halo_width_y $macro_halo_y_um

save_checkpoint tapcell
