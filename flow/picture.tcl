source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/$design.placed.def

# Supply straps and region outlines are hidden so the cells show.
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Regions false} \
    $build_dir/placement.png

save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Regions false} \
    $build_dir/placement_small.png
