# WHAT-IF OF THE GLITCH-FREE MUX PATH
# Changes the cells between a pad clock and the root of the core tree in the routed layout, in memory only,
# and reports the pad clock's rising and falling arrival at the input of the tree's root buffer. The
# falling arrival less the rising one and half the period is the duty-cycle distortion that the switch-over
# run measures at the mux output. The rest of the layout keeps its extracted parasitics; the nets that a
# variant adds have none, and its cells stand next to the ones they replace.
#
#   VARIANT  list of steps, applied in order:
#            {mux CELL}             every test mux of the clock unit becomes CELL
#            {port_buffer CELL}     CELL between the clk_a pad and its test mux
#            {or CELL}              the OR of the gated clocks becomes CELL
#            {nor NOR INV}          the OR becomes NOR followed by INV
#            {nand NAND INV}        the OR becomes NAND of the gated clocks, each inverted by INV
#   SIDE     a or b: the pad clock that runs, the other side's gate being held closed
#   CORNER   slow, typ or fast
source flow/settings.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set side $::env(SIDE)
set variant $::env(VARIANT)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "-"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/${design}_$corner.spef"}]
set periods {a 9.009 b 10.417}

source scripts/read_corner.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc only {found what} {
    if {[llength $found] != 1} { error "[llength $found] cells found for $what, one expected" }
    return [lindex $found 0]
}
proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no cell $name in the kit" }
    return $found
}
proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name" }
    return $found
}
proc place_beside {inst reference} {
    $inst setLocation {*}[$reference getLocation]
    $inst setPlacementStatus PLACED
}

set or_name [get_full_name [only [get_cells -filter "ref_name =~ sg13g2_or2_*" u_clocks.*] "the OR of the gated clocks"]]
set mux_names [lmap cell [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_clocks.*] { get_full_name $cell }]
set gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_lgcp_1" u_clocks.*] {
    dict set gates [get_full_name $gate] 1
}
if {[dict size $gates] != 2} { error "[dict size $gates] latch gates in u_clocks, two expected" }
set root_net [[[instance $or_name] findITerm X] getNet]
set root_name [$root_net getName]

foreach step $variant {
    set args [lassign $step operation]
    switch $operation {
        mux {
            foreach name $mux_names { replace_cell [get_cells $name] [lindex $args 0] }
        }
        port_buffer {
            set mux [instance u_clocks.u_mux_a.u_cell]
            set pad [[$mux findITerm A0] getNet]
            set buffer [odb::dbInst_create $block [master [lindex $args 0]] whatif_port_buffer]
            place_beside $buffer $mux
            set net [odb::dbNet_create $block whatif_port_clock]
            [$mux findITerm A0] disconnect
            [$buffer findITerm A] connect $pad
            [$buffer findITerm X] connect $net
            [$mux findITerm A0] connect $net
        }
        or {
            replace_cell [get_cells $or_name] [lindex $args 0]
        }
        nor - nand {
            set or [instance $or_name]
            set inputs [list [[$or findITerm A] getNet] [[$or findITerm B] getNet]]
            set output [[$or findITerm X] getNet]
            set reference [odb::dbInst_create $block [master sg13g2_fill_1] whatif_reference]
            place_beside $reference $or
            odb::dbInst_destroy $or
            lassign $args gate_cell inverter_cell
            set gate [odb::dbInst_create $block [master $gate_cell] whatif_gate]
            place_beside $gate $reference
            if {$operation eq "nor"} {
                set inverter [odb::dbInst_create $block [master $inverter_cell] whatif_inverter]
                place_beside $inverter $reference
                set middle [odb::dbNet_create $block whatif_nor]
                [$gate findITerm A] connect [lindex $inputs 0]
                [$gate findITerm B] connect [lindex $inputs 1]
                [$gate findITerm Y] connect $middle
                [$inverter findITerm A] connect $middle
                [$inverter findITerm Y] connect $output
            } else {
                foreach input $inputs pin {A B} {
                    set inverter [odb::dbInst_create $block [master $inverter_cell] whatif_inverter_$pin]
                    place_beside $inverter $reference
                    set middle [odb::dbNet_create $block whatif_inverted_$pin]
                    [$inverter findITerm A] connect $input
                    [$inverter findITerm Y] connect $middle
                    [$gate findITerm $pin] connect $middle
                }
                [$gate findITerm Y] connect $output
            }
            odb::dbInst_destroy $reference
        }
        default { error "unknown step $operation" }
    }
}

# The pad clocks alone, propagated, with the functional modes' driving cell at the pads and the other
# side's gate held closed, as in the switch-over run's steady state.
create_clock -name clk_a -period [dict get $periods a] [get_ports clk_a]
create_clock -name clk_b -period [dict get $periods b] [get_ports clk_b]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set other [expr {$side eq "a" ? "b" : "a"}]
set closed u_clocks.u_gate_$other.u_cell
if {![dict exists $gates $closed]} { error "no latch gate $closed" }
set_case_analysis 0 [get_pins $closed/GCLK]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_*]
set_propagated_clock [all_clocks]
report_worst_slack -max

set loads [get_pins -quiet -of_objects [get_nets $root_name] -filter "direction == input"]
if {[llength $loads] != 1} { error "the root net $root_name has [llength $loads] loads, one expected" }
set rise [get_property [lindex $loads 0] arrival_max_rise]
set fall [get_property [lindex $loads 0] arrival_max_fall]
if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no arrival of clk_$side at [get_full_name [lindex $loads 0]]: rise $rise fall $fall"
}
set half [expr {[dict get $periods $side] / 2.0}]
puts [format "MUXPATH %s %s %s rise %.4f fall %.4f distortion %+.4f" $label $corner $side $rise $fall [expr {$fall - $rise - $half}]]
