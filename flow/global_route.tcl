source flow/settings.tcl
source flow/timing_summary.tcl
set ::clock_tree_built 1
set stage_input $build_dir/8_repaired.odb
set scene_modes [concat $signoff_modes $hold_modes]
set scene_corners $repair_corners
source flow/read_scenes.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# CAPACITY
# Metal2 carries the pin access of every row and Metal3 most local wiring, so both keep spare tracks.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary ROUTED

# REPAIR
repair_timing -setup -setup_margin $setup_margin
# Slews and loads are mended ahead of hold repair, which would lose its delay cells to the resizing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas
detailed_placement
check_placement

# FILL
# Plain fill only, because decap cells break Metal1 spacing here.
filler_placement $fill_cells
global_connect
check_placement

# FINAL ROUTE
# The guides for detailed routing come from a fresh route of the filled placement, and any edge over its
# adjusted capacity is counted for the route check.
file delete -force $report_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -allow_congestion
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
    set stream [open $report_dir/congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set stream [open $report_dir/overflow.txt w]
puts $stream "overflow $overflow"
close $stream
puts "ROUTE global overflow on $overflow gcell edges"

estimate_parasitics -global_routing
timing_summary FILLED
write_db $build_dir/9_global_route.odb
