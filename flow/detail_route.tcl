source flow/settings.tcl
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
repair_clock_tree -max_slew $clock_sink_slew -max_skew $clock_max_skew -judge_by skew \
    -extract_args "-ext_model_file $rcx_rules" \
    -route_args "-bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer"

# ROUTED REPAIR
# Hold into the SRAMs is judged again on extracted wires, and what misses is mended and routed again.
# Sign-off extracts the long clock arms with more resistance than the router does, so the margin is wide.
repair_routed_timing -hold_margin $signoff_hold_margin -design_args "-cap_margin 10 -slew_margin 10" \
    -extract_args "-ext_model_file $rcx_rules" \
    -route_args "-bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer"
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/route_drc.rpt -check_only
check_wiring
check_antennas

write_db $build_dir/10_routed.odb
