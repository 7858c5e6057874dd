source scripts/read_layout.tcl

# CAPTURE CHECK
# Scan capture fires the ring and core trees on one clk_scan edge, so every crossing is held to hold here,
# and the resets' release, which the test program moves in capture, to recovery and removal.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 5 -digits 3 > $result_dir/scan_capture_$corner.hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $result_dir/scan_capture_$corner.setup.rpt
report_checks -path_delay max -from [get_ports {rst_core_n rst_ring_n}] -digits 3 > $result_dir/scan_capture_$corner.reset.rpt
set reset_path [find_timing_paths -from [get_ports {rst_core_n rst_ring_n}] -path_delay max]
if {![llength $reset_path]} { error "no timed path from the resets" }
set reset [get_property [lindex $reset_path 0] slack]
set passed [expr {$setup >= 0 && $hold >= 0}]
puts [format "CAPTURE %s %s: setup worst %.3f ns (reset release %.3f ns), hold worst %.3f ns" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner $setup $reset $hold]
if {!$passed} { exit 1 }
