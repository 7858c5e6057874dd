source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/6_placed.odb
source $rc_script

set mode $::env(MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 3 > $report_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 3 > $report_dir/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$mode.electrical.rpt

set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set summary [open $report_dir/$mode.summary w]
puts $summary [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $mode [expr {min(0, $setup_worst)}] $setup_total [expr {min(0, $hold_worst)}] $hold_total]
close $summary
puts "TIMING [format {%s setup worst %.3f total %.3f, hold worst %.3f total %.3f} $mode $setup_worst $setup_total $hold_worst $hold_total]"
