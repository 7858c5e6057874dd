source flow/settings.tcl
set ::clock_tree_built 1
set stage_input $build_dir/11_eco.odb
set scene_modes $signoff_modes
set scene_corners {slow typ fast}
source flow/read_scenes.tcl

write_def $build_dir/$design.def
write_verilog $build_dir/$design.v

report_design_area
