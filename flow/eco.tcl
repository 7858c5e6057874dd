source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/timing_summary.tcl
set ::clock_tree_built 1
set stage_input $build_dir/10_routed.odb
set scene_modes [concat $signoff_modes $hold_modes]
set scene_corners $repair_corners
source flow/read_scenes.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# PARASITICS
# The routed repairs extract at nominal capacitance for every corner. Here each scene reads its own
# corner's copy, as sign-off does, so hold at the fast corner is judged with 0.88 of the capacitance.
extract_parasitics -ext_model_file $rcx_rules -lef_res
write_spef $build_dir/eco.spef
foreach corner $scene_corners {
    corner_spef $build_dir/eco.spef $build_dir/eco_$corner.spef $corner
}
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/eco_[lindex [split [$scene name] _] end].spef
}
timing_summary ECO_BEFORE

# REPAIR
# Setup is mended first, then hold with delay cells beside the failing endpoints. Fillers make room for
# the new cells and come back afterwards, and only the nets that changed are routed again.
set cells [llength [[ord::get_db_block] getInsts]]
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
puts "ECO [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added, [expr {$cells - $before}] fillers taken out"
filler_placement $fill_cells
global_connect
check_placement

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
check_routed_wiring
check_antennas

# RESULT
extract_parasitics -ext_model_file $rcx_rules -lef_res
write_spef $build_dir/eco.spef
foreach corner $scene_corners {
    corner_spef $build_dir/eco.spef $build_dir/eco_$corner.spef $corner
}
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/eco_[lindex [split [$scene name] _] end].spef
}
timing_summary ECO_AFTER
write_db $build_dir/11_eco.odb
