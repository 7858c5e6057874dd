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
# Each scene reads its corner's copy of OpenROAD's extraction of the routed layout, the one that sign-off
# runs, since the router's own extraction reads the long clock and reset nets lighter.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/10_routed_[lindex [split [$scene name] _] end].spef
}
timing_summary ECO_BEFORE

# EDITS
# Fillers make room for the new cells and come back afterwards, and only the changed nets are
# routed again.
set cells [llength [[ord::get_db_block] getInsts]]
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# The nets from the core reset synchronizer through the scan bypass mux and the buffers behind it.
proc reset_fanout_nets {} {
    set block [ord::get_db_block]
    set synchronizer ""
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq {u_clocks.u_rst_core_core.stage[1]$_DFF_PN0_}} { set synchronizer $inst }
    }
    if {$synchronizer eq ""} { error "no core reset synchronizer in u_clocks" }
    set queue [list [[$synchronizer findITerm Q] getNet]]
    foreach iterm [[lindex $queue 0] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            lappend queue [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set names {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend names [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $names
}

# REPAIR
# Slews and loads are mended first, then setup, then hold with delay cells beside the failing endpoints.
# The core reset's release runs through a long chain of buffers with one load each, and a design-rule
# repair on these parasitics lengthens it by a nanosecond, so its nets are held for that repair only.
# scan_en is a constant in every mode, so its nets are repaired with the enable free in scan capture.
set reset_nets [reset_fanout_nets]
set_dont_touch [get_nets $reset_nets]
set_mode scan_capture
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_mode [lindex $scene_modes 0]
unset_dont_touch [get_nets $reset_nets]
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

write_db $build_dir/11_eco.odb
