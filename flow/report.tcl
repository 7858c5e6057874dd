source scripts/read_layout.tcl

# One mode at one corner, as sign-off times it, on OpenROAD's extraction of the final layout.
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set stream [open $report_dir/final_${mode}_$corner.line w]
puts $stream [format "%s_%s setup %.3f %.3f hold %.3f %.3f" $mode $corner $setup [sta::total_negative_slack -max] \
    $hold [sta::total_negative_slack -min]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/final_${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/final_${mode}_$corner.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_${mode}_$corner.electrical.rpt
