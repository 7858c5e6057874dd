# RUN
set design cuprite_siso
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir
# Every stage runs on eight threads, so a rerun gives the same layout.
set_thread_count 8

# KIT
# The views are the ones that sign-off reads, the flow platform's where it has them and the kit's own elsewhere.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set count_buffer RM_IHPSG13_1P_1024x64_c2_bm_bist
set metric_buffer RM_IHPSG13_1P_1024x32_c2_bm_bist
set macro_lefs {}
set macro_libs {}
foreach name [list $count_buffer $metric_buffer] {
    lappend macro_lefs [lindex [glob $platform_dir/lef/$name.lef $sram_dir/lef/$name.lef] 0]
    lappend macro_libs [lindex [glob $platform_dir/lib/${name}_slow_1p08V_125C.lib $sram_dir/lib/${name}_slow_1p08V_125C.lib] 0]
}
set rc_script $platform_dir/setRC.tcl

# FLOORPLAN
# Frozen at RTL freeze from the scan netlist at 62% utilization and a 1.5:1 die.
set die_width 3010.56                    ;# 6230 sites and both margins
set die_height 2007.18                   ;# 525 rows and both margins
set utilization 0.62
set utilization_tolerance 0.02            ;# also covers the design-rule buffers placed before detailed placement
set aspect_ratio 1.5
set die_area_limit 7.0e6
set core_margin_x 10.08                  ;# sites of 0.48 um
set core_margin_y 11.34                  ;# rows of 3.78 um
set site CoreSite
set hold_cell sg13g2_dlygate4sd3_1      ;# one per SRAM input, counted before it is placed
set macro_gap 20.16
set macro_halo 4.0
set channel_height 150.0
set channel_pin_strip 30.0              ;# beside each pin edge, left open for capture registers
set clock_corridor 120.0
set corridor_end_depth 100.0           ;# below the top SRAM row and above the bottom one
set corridor_end_density 60            ;# percent
set sram_corner_width 40.0             ;# beside a metric buffer, at each end of its pin edge
set sram_corner_depth 40.0             ;# each way from the pin edge
set output_strip 150.0                   ;# east of the engine regions, for the output and a priori stages
set min_routing_layer Metal1
set max_routing_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Count buffer n holds bank n / 4 and segment n % 4. Metric buffers and engines go by lane,
# and names are matched without their escapes.
set count_buffer_name {^g_count\[(\d)\]\.}
set metric_buffer_name {^g_metric\[(\d)\]\.}
set lane_name {^g_lane\[(\d)\]\.}

# SCAN
set scan_chains 8
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_pitch 25.2

# PLACEMENT
set place_density 0.68
set place_seed 1

# CORNERS
# Each corner names the endings of its standard-cell and SRAM Liberty files, because the SRAMs'
# fast corner is characterized at -55 C.
set corner_cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_srams {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set repair_corners {slow fast}
set signoff_modes {func_a func_b scan_shift}
# Scan capture is repaired for hold only. Its one setup miss is the rst_core_n recovery that scan_shift shares.
set hold_modes {scan_capture}
set rcx_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                ;# the Liberty fanout limit holds on clock nets too
set clock_max_skew 0.10
set clock_cluster_diameter 40.0          ;# um, a leaf net stays local
set clock_sink_slew 0.15                ;# slow corner, aims register clock pins at typical under 150 ps
set clock_trunk_layers Metal4-Metal5
set clock_trunk_length 150.0            ;# a clock net this long that reaches no sink is trunk
set side_buffer sg13g2_buf_2
set early_leaf_cell sg13g2_buf_2
set gate_driver sg13g2_buf_8
set early_leaf_window 0.12            ;# slow corner, below the mean of all sinks

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.1                     ;# SRAM input hold at the slow corner needs it
set routed_setup_margin 0.15             ;# nominal capacitance in the routed repairs, 1.12 times at sign-off
set routed_hold_margin 0.15             ;# extraction takes about 0.07 ns off the estimate of global routes
set signoff_hold_margin 0.2             ;# kept on extracted wires for the RC corners of sign-off
set eco_hold_margin 0.08                ;# on each corner's own parasitics, for what sign-off's extraction reads apart

# ROUTING
# Metal4 keeps every track, because upright wires through the 20 um gaps between SRAMs need it.
set layer_adjustments {Metal1 0.3 Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
