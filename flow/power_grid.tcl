source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Metal5 and TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the top.
define_pdn_grid -name core -pins {Metal5 TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Every rail is fed by a via stack at each TopMetal1 strap of its net. The Metal5 straps run midway between
# two rails, clear of the stacks, and join TopMetal1 at every crossing. A strap laid on a rail would take
# that rail's stacks and leave it one array of four cuts for its whole length.
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset [expr {4.5 * $row_height}] -spacing [expr {5 * $row_height - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAM supplies are upright Metal4 pins over the whole macro, crossed here by Metal5 straps.
define_pdn_grid -name sram -macro -cells [list $count_buffer $metric_buffer] -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/3_grid.odb
