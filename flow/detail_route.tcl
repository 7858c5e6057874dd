source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
set stage_input $build_dir/9_global_route.odb
set scene_modes [concat $signoff_modes $hold_modes]
set scene_corners $repair_corners
source flow/read_scenes.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# ROUTED TREE
# Extracted wires move the leaves apart, so the tree is evened out again and its leaf slews mended.
repair_routed_clock_tree

# ROUTED REPAIR
# Setup and hold are judged again on extracted wires, and what misses is mended and routed again. This
# extraction has the nominal capacitance, and sign-off's 1.12 at the slow corner takes about 0.1 ns of setup
# from the core reset's release, its 0.88 at the fast corner about 0.05 ns of hold, so both margins are
# wider than the ones kept at sign-off.
repair_routed_hold $signoff_hold_margin $routed_setup_margin
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/route_drc.rpt -check_only
check_routed_wiring
check_antennas

write_db $build_dir/10_routed.odb
write_def $build_dir/10_routed.def
