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
source $rc_script
