source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/$design.def

# Signal wires, supplies and fill are hidden, so the SRAMs, the cells and the clock tree's wires show.
save_image -width 1400 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Regions false} \
    $build_dir/routed.png

save_image -width 800 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Regions false} \
    $build_dir/routed_small.png
