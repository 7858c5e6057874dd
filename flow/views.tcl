source flow/settings.tcl
source flow/corners.tcl
set view $::env(VIEW)
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : ""}]
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

switch $view {
lef {
    # ABSTRACT
    foreach library [corner_libraries slow] { read_liberty $library }
    read_db $build_dir/10_routed.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
liberty {
    # TIMING MODEL
    # The model's constraints are the mode's own without set_driving_cell, because a driving cell from the
    # slow library would be counted into every arc at the other corners.
    regexp {^(.*)_(slow|typ|fast)$} $target -> mode corner
    foreach library [corner_libraries $corner] { read_liberty $library }
    read_db $build_dir/10_routed.odb
    file copy -force constraints/clock_unit.tcl $views_dir/clock_unit.tcl
    set stream [open constraints/$mode.sdc]
    set lines [split [read $stream] \n]
    close $stream
    set model_sdc $views_dir/$mode.model.sdc
    set stream [open $model_sdc w]
    puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $stream
    read_spef $build_dir/$design.spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$target -cell_name $design $views_dir/${design}_$target.lib
}
sdc {
    # CONSTRAINTS
    # Written after the tree, so port budgets carry their reference pins and clocks are propagated.
    foreach library [corner_libraries slow] { read_liberty $library }
    read_db $build_dir/10_routed.odb
    read_spef $build_dir/$design.spef
    set ::clock_tree_built 1
    read_sdc constraints/$target.sdc
    write_sdc $views_dir/${design}_$target.sdc
}
default { error "unknown view $view" }
}
