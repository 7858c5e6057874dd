source flow/settings.tcl
source flow/clock_network.tcl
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

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew -max_slew $clock_sink_slew -clone_clock_gates -apply_ndr none
repair_clock_tree -max_skew $clock_max_skew -no_timing -rounds 4 -more_rounds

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
# Long clock nets that reach no sink keep to Metal4 and Metal5 at twice the width and spacing.
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
set trunk 0
foreach entry [clock_network $block] {
    lassign $entry net level leaf
    if {$leaf || [net_length $net] < $clock_trunk_length} continue
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
    incr trunk
}
puts "CLOCK $trunk trunk nets on $clock_trunk_layers"

# CAPTURE LAG
# The registers at each SRAM's outputs are clocked about 0.2 ns after the SRAM, so the read path gains that
# time. A group on one leaf net that the tree already clocks half that much after its SRAM keeps its leaf;
# the others get a buffer of their own.
estimate_parasitics -placement
proc clock_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    expr {$total / [llength $pins]}
}
set lagged 0
set kept 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_arrival [clock_arrival [get_pins "[$inst getName]/A_CLK"]]
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set clock_pin [[$load getInst] findITerm CLK]
            dict lappend clock_pins [[$clock_pin getNet] getName] "[[$load getInst] getName]/CLK"
        }
    }
    dict for {net pins} $clock_pins {
        set pins [get_pins $pins]
        set lag [expr {[clock_arrival $pins] - $sram_arrival}]
        if {$lag >= $capture_lag / 2} {
            incr kept
            continue
        }
        set name capture_lag_$lagged
        insert_buffer -buffer_cell $capture_lag_cell -load_pins $pins -buffer_name $name -net_name $name
        incr lagged
    }
}
puts "CLOCK $lagged capture lag buffers, $kept capture groups late enough already"

# LEAF SLEW
# A leaf buffer whose registers see more than the slew aim, where rows had no room near them, is sized up.
estimate_parasitics -placement
set resized 0
foreach entry [clock_network $block] {
    lassign $entry net level leaf
    set driver [$net getFirstOutput]
    if {!$leaf || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_4"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
    if {$worst > $clock_sink_slew} {
        replace_cell [[$driver getInst] getName] sg13g2_buf_8
        incr resized
    }
}
puts "CLOCK $resized leaf buffers sized up for slew"

detailed_placement
check_placement

report_clock_skew
write_db $build_dir/7_clock_tree.odb
