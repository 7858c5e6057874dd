lassign $argv out_dir
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow standard cells come first because they set the units, then the SRAM views that sign-off reads.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty [lindex [glob $platform/lib/${name}_slow_1p08V_125C.lib $sram/lib/${name}_slow_1p08V_125C.lib] 0]
}
# Without the technology LEF the wire load model of the library is taken, which is far too pessimistic here.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# CELLS
# Scan flops are swapped in after the floorplan, delay cells come with hold repair, and latches only as lockups.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dl?r* sg13g2_dlhq* sg13g2_sighold sg13g2_antennanp
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*}

# REGISTERS
# Registers stay by their RTL names and polarity, so the register-level checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The lanes keep their borders so that every cell of a lane carries its name into the floorplan's regions.
set_keep_hierarchy siso_engine siso_branch
set_flatten_separator .
read_rtl -top cuprite_siso -parameter ENGINES=4 {*}$sources
link_design cuprite_siso
read_sdc -read_dir /opt/signoff constraints/func_a.sdc

synthesize
write_netlist -flat -paths $out_dir/cuprite_siso.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
