source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/3_grid.odb
# Placement is timed in mode A, which has the shortest period.
read_sdc constraints/func_a.sdc
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build_dir/4_global.odb
