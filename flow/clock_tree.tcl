source flow/settings.tcl
source flow/clock_network.tcl
source $::env(LAYOUT_HOOKS)
set stage_input $build_dir/6_placed.odb
set scene_modes func_a
set scene_corners $repair_corners
source flow/read_scenes.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT CELLS
# The test muxes sit on the first row over the clock pins, the side gates above them and the OR above those,
# each pair mirrored about the pins so that both modes see the same root.
set pin_x 0
foreach port {clk_a clk_b clk_ring clk_scan} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / 4}]
}
set row_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
proc root_cell {pattern master} {
    set found [get_cells -quiet -filter "ref_name =~ $master" $pattern]
    if {[llength $found] != 1} { error "no single $master matches $pattern" }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}
set roots {}
foreach {pattern master dx row} {
    u_clocks.u_mux_a.* sg13g2_mux2_* 6 0
    u_clocks.u_mux_b.* sg13g2_mux2_* -6 0
    u_clocks.u_mux_ring.* sg13g2_mux2_* -18 0
    u_clocks.u_gate_a.* sg13g2_lgcp_1 8 1
    u_clocks.u_gate_b.* sg13g2_lgcp_1 -8 1
    u_clocks.u_or_core.* sg13g2_or2_* 0 2
} {
    set inst [root_cell $pattern $master]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {round(($pin_x + $dx - $width / 2) / 0.48) * 0.48}]
    set y [expr {$row_bottom + $row * 3.78}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    lappend roots [$inst getName]
}
detailed_placement
foreach name $roots {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "CLOCK root %s at %.2f %.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# OLD BUFFERS
# Placement repaired the ideal clock nets as if they were data, so those buffers go before the tree is built.
# The gates are released for it, because a buffer that drives a dont_touch cell can't be removed.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
foreach gate $gates { $gate setDoNotTouch 0 }
set old_buffers {}
foreach entry [clock_network $block] {
    lassign $entry net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend old_buffers [[$driver getInst] getName]
    }
}
puts "CLOCK removing [llength $old_buffers] placement buffers from the clock nets"
if {[llength $old_buffers]} { remove_buffers {*}$old_buffers }

# SRAM OUTPUTS
# The 1024x64 view limits A_DOUT to 6.4e-14 pF, which no load meets, so placement buffered those nets for nothing.
# The buffers go and the nets are kept as they are, leaving each capture register alone at its pin.
set output_buffers {}
set output_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { lappend output_buffers [[$load getInst] getName] }
        }
    }
}
puts "CLOCK removing [llength $output_buffers] buffers behind SRAM outputs"
if {[llength $output_buffers]} { remove_buffers {*}$output_buffers }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend output_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [get_nets $output_nets]

# CLOCK GATES
# Each gate moves to the middle of the registers and SRAM that it clocks, and the tree builder may copy it
# further out, so no gate drives a long branch.
foreach gate $gates {
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr sinks
    }
    if {!$sinks} { error "clock gate [$gate getName] clocks nothing" }
    $gate setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
    puts [format "CLOCK gate %s clocks %d sinks around %.0f %.0f" [$gate getName] $sinks [expr {$x / $sinks / $dbu}] [expr {$y / $sinks / $dbu}]]
}
detailed_placement

# GATE DRIVERS
# The clock gate with test enable exists only in size 1, so each gate drives its branch through one buffer
# beside it, and the tree is built from that buffer.
set driven 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell $gate_driver -net [$net getName] -buffer_name gate_drive_$driven -net_name gate_drive_$driven
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $gate_driver} {
        error "clock gate [$gate getName] drives [llength $loads] cells after its driver was added"
    }
    lassign [$gate getLocation] x y
    [lindex $loads 0] setLocation $x $y
    incr driven
}
puts "CLOCK $driven clock gates given a driver"
detailed_placement

# TREE
estimate_parasitics -placement
build_clock_tree
place_clock_buffers $block
detailed_placement
balance_clock_tree

# MODE B ROOT
# The tree is built in mode A, where the B-side gate ends its branch, so the builder drives that gate through
# a leaf buffer. It goes back on its test mux output like the A-side gate, so both modes pass the same cells.
foreach side {a b} {
    set gate [root_cell u_clocks.u_gate_$side.* sg13g2_lgcp_1]
    set mux [root_cell u_clocks.u_mux_$side.* sg13g2_mux2_*]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne [[$mux findITerm X] getNet]} {
        $gate setDoNotTouch 0
        $clock_pin disconnect
        $clock_pin connect [[$mux findITerm X] getNet]
        $gate setDoNotTouch 1
        puts "CLOCK [$gate getName] back on its test mux"
    }
    # The side's own registers hang behind one small buffer, so each test mux carries the same load.
    set others {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} { lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[llength $others] > 1} {
        insert_buffer -buffer_cell $side_buffer -load_pins [get_pins $others] -buffer_name side_$side -net_name side_$side
    }
}

# TRUNK
# Long clock nets that reach no sink keep to Metal4 and Metal5. They keep the default width, because a
# wider wire still takes single-cut vias of 20 ohm, and the extractions read such nets far apart.
set trunk 0
foreach entry [clock_network $block] {
    lassign $entry net level leaf
    if {$leaf || [net_length $net] < $clock_trunk_length} continue
    route_net_on_layers [$net getName] $clock_trunk_layers
    incr trunk
}
puts "CLOCK $trunk trunk nets on $clock_trunk_layers"

# ARRIVALS
proc clock_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    expr {$total / [llength $pins]}
}

# EARLY LEAVES
# Ungated registers near the root, such as the a priori and output stages, arrive well ahead of the gated
# lanes and SRAMs. A leaf net whose registers arrive more than the window ahead of the
# mean of all sinks gets one more buffer, which narrows the skew and gives hold into the lanes room.
estimate_parasitics -placement
set sink_pins {}
set clock_unit_leaves {}
foreach entry [clock_network $block] {
    lassign $entry net level leaf
    if {!$leaf} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        dict lappend sink_pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        # The clock unit's registers keep their early clock, because the core reset's release starts there
        # and crosses the whole die.
        if {[string match u_clocks.* [$inst getName]]} { dict set clock_unit_leaves [$net getName] 1 }
    }
}
set all_pins [get_pins [concat {*}[dict values $sink_pins]]]
set sink_mean [clock_arrival $all_pins]
set raised 0
dict for {net pins} $sink_pins {
    if {[dict exists $clock_unit_leaves $net]} continue
    set pins [get_pins $pins]
    if {[clock_arrival $pins] >= $sink_mean - $early_leaf_window} continue
    set name early_leaf_$raised
    insert_buffer -buffer_cell $early_leaf_cell -load_pins $pins -buffer_name $name -net_name $name
    incr raised
}
puts [format "CLOCK %d early leaves raised, sink mean %.3f ns" $raised $sink_mean]

# CLOCK SLEW
# Every clock buffer whose loads see more than the slew aim is sized up a step, in rounds, since a slow edge
# also slows the stage after it. The aim holds at the slow corner, with sign-off's capacitance.
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach entry [clock_network $block] {
        lassign $entry net level leaf
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {![dict exists $next_size [$master getName]]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
        }
        if {$worst > $clock_sink_slew} {
            replace_cell [[$driver getInst] getName] [dict get $next_size [$master getName]]
            incr resized
        }
    }
    puts "CLOCK round $round: $resized clock buffers sized up for slew"
    if {!$resized} break
}

detailed_placement
check_placement

report_clock_skew
write_db $build_dir/7_clock_tree.odb
