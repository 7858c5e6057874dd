source flow/settings.tcl
source flow/timing_summary.tcl
# Port budgets now count from the tree's mean arrival, so the constraints are read with the tree built.
set ::clock_tree_built 1
set stage_input $build_dir/7_clock_tree.odb
set scene_modes [concat $signoff_modes $hold_modes]
set scene_corners $repair_corners
source flow/read_scenes.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

estimate_parasitics -placement
timing_summary TREE

# PORTS
# Every port that switches gets a buffer of its own, so the outside load and driver see one cell. Outputs
# get a buf_4, whose delay barely moves with the short wire to the pin, which the timing models leave out.
buffer_ports -inputs
set output_buffer sg13g2_buf_4
buffer_ports -outputs -buffer_cell $output_buffer
# The scan clock is left out as a clock input, though in the functional modes it only feeds the test muxes.
set scan_clock [[[ord::get_db_block] findBTerm clk_scan] getNet]
if {[llength [$scan_clock getITerms]] > 1 || ![string match sg13g2_buf_* [[[[lindex [$scan_clock getITerms] 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$scan_clock getName] -buffer_name clk_scan_buffer -net_name clk_scan_buffered
}

# REPAIR
# scan_en is constant in every mode, so no repair sees its nets, and moving the clock gates stretched some
# of them. The design rules are repaired once with the enable free in scan capture.
set_mode scan_capture
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_mode [lindex $scene_modes 0]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
timing_summary REPAIRED
report_design_area
write_db $build_dir/8_repaired.odb
