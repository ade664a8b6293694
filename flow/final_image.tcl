# Picture of the routed layout

source flow/backend_common.tcl
read_views
read_def $backend_dir/final.def

save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $backend_dir/reports/${design_top}_routed.png
