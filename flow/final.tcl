source flow/settings.tcl
source flow/timing_summary.tcl
set ::clock_tree_built 1
set stage_input $build_dir/11_eco.odb
set scene_modes $signoff_modes
set scene_corners {slow typ fast}
source flow/read_scenes.tcl

# The database and the DEF are written before extraction, which drops the router's patches.
write_def $build_dir/$design.def
write_verilog $build_dir/$design.v

# PARASITICS
# One extraction, written again for each RC corner, and each scene reads its corner's copy as sign-off does.
# Resistance comes from the technology LEF, whose cuts have 20 ohm, since the rules file gives vias far less.
extract_parasitics -ext_model_file $rcx_rules -lef_res
write_spef $build_dir/$design.spef
foreach corner $scene_corners {
    corner_spef $build_dir/$design.spef $build_dir/${design}_$corner.spef $corner
}
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/${design}_[lindex [split [$scene name] _] end].spef
}

# REPORTS
timing_summary FINAL
set summary [open $report_dir/final.summary w]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $summary [format "%s setup %.3f %.3f hold %.3f %.3f" $name \
        [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
        [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
    report_checks -scene $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/final_$name.setup.rpt
    report_checks -scene $name -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/final_$name.hold.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
report_design_area
