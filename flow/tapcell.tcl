# Taps and end caps

source flow/common.tcl
load_checkpoint floorplan

tapcell -distance $tap_distance_um \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x_um \
    -halo_width_y $macro_halo_y_um

save_checkpoint tapcell
