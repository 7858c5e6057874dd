source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/5_stitched.odb
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The scan enable, resets and other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

write_db $build_dir/6_placed.odb
write_def $build_dir/$design.placed.def
write_verilog $build_dir/$design.placed.v
