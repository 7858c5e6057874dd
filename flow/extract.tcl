source flow/settings.tcl
source flow/corners.tcl
set layout $::env(LAYOUT)
set stem $::env(STEM)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_lib
foreach lib $macro_libs { read_liberty $lib }
read_def $layout

# PARASITICS
# This is OpenROAD's extraction, as sign-off runs it: the rules file's capacitance, and each cut at the
# technology LEF's resistance. The ECO stage and the final reports read its corner copies.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} { error "cut layer [$layer getName] has no resistance in the LEF" }
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem.spef
foreach corner {slow typ fast} {
    corner_spef $stem.spef ${stem}_$corner.spef $corner
}
