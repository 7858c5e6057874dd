read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# LIBRARIES
# The slow corner is read first, so pins and functions come from the libraries that sign-off reads first.
source flow/corners.tcl
foreach corner $scene_corners {
    foreach library [corner_libraries $corner] { read_liberty $library }
}

read_db $stage_input

# SCENES
# One scene for each mode at each corner, named MODE_CORNER.
foreach mode $scene_modes { read_sdc -mode $mode constraints/$mode.sdc }
foreach mode $scene_modes {
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
}

# HOLD-ONLY MODES
# Their setup checks are cut, so that setup repair works on the sign-off modes alone.
foreach mode $scene_modes {
    if {$mode ni $hold_modes} continue
    set_mode $mode
    set_false_path -setup -from [all_clocks]
}
set_mode [lindex $scene_modes 0]
corner_parasitics
