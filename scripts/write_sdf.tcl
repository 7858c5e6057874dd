source flow/settings.tcl
source flow/corners.tcl
set_thread_count 4
set corner $::env(CORNER)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/${design}_$corner.spef"}]
set sdf $::env(SDF)

# LAYOUT
source scripts/read_corner.tcl

# BOUNDARY
# The mode A constraints give the port drivers and loads. Their case analysis on the B-side gate
# output would leave the B side of the glitch-free mux without delays, so it is taken off again.
read_sdc constraints/func_a.sdc
unset_case_analysis [get_pins $gate_output(b)]

# CLOCKS
# The constraints leave the clocks ideal until the tree is built. On an ideal clock the delays behind the
# glitch-free mux are written with no wire delay and an ideal slew, which made the tree about 1 ns early
# at the slow corner, so every clock is propagated first.
set_propagated_clock [all_clocks]

# DELAYS
write_sdf -digits 4 -compute_unused_arcs $sdf
puts "SDF $corner: [file size $sdf] bytes from $def and $spef"
