# Layout picture of the placed design

source flow/common.tcl
read_views
read_def $build_dir/detail_place.def

set image $build_dir/reports/$design_top.png
save_image -width 3200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
