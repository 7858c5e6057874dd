source flow/settings.tcl
source flow/corners.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/${design}_$corner.spef"}]
set result_dir $report_dir/clocks
file mkdir $result_dir

source scripts/read_corner.tcl

# Port budgets follow the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set failures 0
proc judge {name passed text} {
    puts [format "%-10s %-6s %-5s %s  %s" $name $::mode $::corner [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} { incr ::failures }
}
proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
