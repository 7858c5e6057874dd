lassign $argv work_dir
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $work_dir/inputs

# LIBRARIES
# The same views as synthesis, so the kit cells that the RTL instantiates read alike in both designs.
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    lappend libraries [lindex [glob $platform/lib/${name}_slow_1p08V_125C.lib $sram/lib/${name}_slow_1p08V_125C.lib] 0]
}
foreach library $libraries { read_liberty $library }

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the netlist, so it leaves both designs.
read_rtl -top cuprite_siso -parameter ENGINES=4 {*}$sources
remove_ports scan_out
write_reference -findings $work_dir/inputs/findings.txt $work_dir/inputs/reference.v

# JOB
# The checker refuses inputs in its own folder, so they lie one folder below it.
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: cuprite_siso"
puts $job "verilog_design2_top: cuprite_siso"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_a, clk_b, clk_ring, clk_scan\]"
# With four clocks the pulse rule is off, so glitches and crossings are left to sign-off's checks.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
puts $job "threads: $::env(THREADS)"
# Five minutes, fifty times what the full-size proof takes, so an undecided proof still ends inside CI.
puts $job "budget_wall_s: 300"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
