source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/timing_summary.tcl
set ::clock_tree_built 1
set stage_input $build_dir/10_routed.odb
set scene_modes [concat $signoff_modes $hold_modes]
set scene_corners $repair_corners
source flow/read_scenes.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# PARASITICS
# Each scene reads its corner's copy of OpenROAD's extraction of the routed layout, the one that sign-off
# runs, since the router's own extraction reads the long clock and reset nets lighter.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/10_routed_[lindex [split [$scene name] _] end].spef
}
timing_summary ECO_BEFORE

# EDITS
# Fillers make room for the new cells and come back afterwards, and only the changed nets are
# routed again.
set cells [llength [[ord::get_db_block] getInsts]]
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# The nets from the core reset synchronizer through the scan bypass mux and the buffers behind it.
proc reset_fanout_nets {} {
    set block [ord::get_db_block]
    set synchronizer ""
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq {u_clocks.u_rst_core_core.stage[1]$_DFF_PN0_}} { set synchronizer $inst }
    }
    if {$synchronizer eq ""} { error "no core reset synchronizer in u_clocks" }
    set queue [list [[$synchronizer findITerm Q] getNet]]
    foreach iterm [[lindex $queue 0] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            lappend queue [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set names {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend names [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $names
}

# CORE RESET TREE
# The core reset's release must reach every register it resets within one clk_core period. Buffered for
# slew alone at placement it is some 1,200 buffers in long chains (about 7 ns across the die), which held
# the clock unit's registers early and set the skew. It gets a tree of its own here.
# The loads are split by location into groups of eight, each group gets a buffer at its middle, and so on
# level by level up to the scan bypass mux behind the synchronizer.
set reset_leaf_cell sg13g2_buf_8
set reset_tree_cell sg13g2_buf_16
set reset_fanout 8
set block [ord::get_db_block]
set reset_nets [reset_fanout_nets]
set reset_net [$block findNet [lindex $reset_nets 1]]
set old_buffers {}
foreach name [lrange $reset_nets 2 end] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { error "reset net $name has no buffer driver" }
    lappend old_buffers [[$driver getInst] getName]
}
if {![llength $old_buffers]} { error "no buffers behind the core reset's scan bypass mux" }
remove_buffers {*}$old_buffers

proc location_groups {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    # Halves are cut at a multiple of the group size, so that groups stay full.
    set half [expr {(([llength $sorted] + 1) / 2 + $size - 1) / $size * $size}]
    if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
    concat [location_groups [lrange $sorted 0 $half-1] $size] [location_groups [lrange $sorted $half end] $size]
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    return $loads
}

set level 0
set loads [net_loads $reset_net]
set total [llength $loads]
while {[llength $loads] > $reset_fanout} {
    set cell [expr {$level ? $reset_tree_cell : $reset_leaf_cell}]
    set count 0
    foreach group [location_groups $loads $reset_fanout] {
        set name reset_tree_${level}_$count
        insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $group { lindex $load 0 }]] -buffer_name $name -net_name $name
        set first [lindex $group 0 0]
        set buffer [[[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet] getFirstOutput]
        set buffer [$buffer getInst]
        $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}] \
            [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "ECO reset tree level $level: $count buffers"
    set loads [net_loads $reset_net]
    incr level
}
# The scan bypass mux is a mux2_2 with a limit of 300 fF, which the wires to the top level across the die
# passed (347 fF at sign-off's slow corner on the layout of commit 2ff0c4a). One more buffer beside the mux
# drives them.
if {[llength $loads] > 1} {
    set mux [[$reset_net getFirstOutput] getInst]
    insert_buffer -buffer_cell $reset_tree_cell -load_pins [get_pins [lmap load $loads { lindex $load 0 }]] -buffer_name reset_tree_root -net_name reset_tree_root
    set first [lindex $loads 0 0]
    set root [[[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet] getFirstOutput]
    lassign [$mux getLocation] x y
    [$root getInst] setLocation $x $y
    [$root getInst] setPlacementStatus PLACED
    puts "ECO reset tree level $level: 1 buffer beside [$mux getName]"
    incr level
}
if {[$reset_net getWire] ne "NULL"} { odb::dbWire_destroy [$reset_net getWire] }
puts "ECO core reset: [llength $old_buffers] chain buffers replaced by a tree of $level levels over $total pins"

# CLOCK BALANCE
# The latest clk_core registers sit behind tree buffers that drive long wires, and ungated registers near
# the root arrive well ahead of the rest. Both are judged by late arrival at the slow corner, about 1.05
# times the mean latency under the derates. A buffer on the latest register's clock path is sized
# up where that makes the latest arrival earlier, and register clock pins more than the window ahead of the
# latest get one or two buffers of their own.
set balance_window 0.58                 ;# late arrival, 0.55 ns of mean latency
set balance_step 0.10                   ;# what one buf_2 adds at the slow corner
set balance_cell sg13g2_buf_2
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set_mode func_a

set falling {}
foreach pin [all_registers -fall_clock [get_clocks clk_core] -edge_triggered -clock_pins] { dict set falling [get_full_name $pin] 1 }
set core_sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {![dict exists $falling [get_full_name $pin]]} { lappend core_sinks $pin }
}
proc late_arrival {pin} { get_property $pin arrival_max_rise }
proc pin_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    get_pins -quiet -of_objects $net -filter "direction == output"
}
proc latest_sink {sinks} {
    set latest ""
    set most -1.0
    foreach pin $sinks {
        set arrival [late_arrival $pin]
        if {$arrival > $most} {
            set most $arrival
            set latest $pin
        }
    }
    list $latest $most
}

# Port buffers
# The tree builder put a buf_16 at each pad clock, whose only load is the test mux a few microns away. The
# top's driver takes that mux input directly, so the buffer goes and every clock pin of the mode comes
# about 0.1 ns earlier.
set block [ord::get_db_block]
foreach port {clk_a clk_b} {
    set net [[$block findBTerm $port] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
    }
    if {[llength $buffers] != 1} { error "$port drives [llength $buffers] buffers, not one" }
    set buffer [lindex $buffers 0]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        [$iterm getInst] setDoNotTouch $held
    }
    puts "ECO clock port $port: [$buffer getName] taken out"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Late branches
set tried {}
set resized 0
while 1 {
    lassign [latest_sink $core_sinks] pin most
    set candidates {}
    set at $pin
    while 1 {
        set driver [pin_driver $at]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match *lgcp_1 $master]} {
            set at [get_pins -of_objects $cell -filter "name == CLK"]
            continue
        }
        if {![string match sg13g2_buf_* $master]} break
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set above [pin_driver $input]
        if {$above eq ""} break
        if {[dict exists $next_size $master] && ![dict exists $tried [get_full_name $cell]]} {
            lappend candidates [list [get_full_name $cell] $master [expr {[late_arrival $driver] - [late_arrival $above]}]]
        }
        set at $input
    }
    set kept 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate name master stage
        dict set tried $name 1
        replace_cell $name [dict get $next_size $master]
        lassign [latest_sink $core_sinks] latest after
        if {$after < $most - 0.002} {
            puts [format "ECO clock buffer %s sized up from %s (stage %.3f ns), latest arrival %.3f -> %.3f ns" $name $master $stage $most $after]
            incr resized
            set kept 1
            break
        }
        replace_cell $name $master
    }
    if {!$kept} break
}

# Early registers
lassign [latest_sink $core_sinks] pin most
set threshold [expr {$most - $balance_window}]
set groups {}
set earliest {}
foreach pin $core_sinks {
    set arrival [late_arrival $pin]
    if {$arrival >= $threshold} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net [get_full_name $pin]
    if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} { dict set earliest $net $arrival }
}
set raised 0
dict for {net names} $groups {
    set stages [expr {$threshold + 0.05 - [dict get $earliest $net] > $balance_step ? 2 : 1}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $names] -buffer_name balance_$raised -net_name balance_$raised
        incr raised
    }
}
puts [format "ECO clock balance: %d buffers sized up, %d buffers ahead of %d early leaf groups, latest arrival %.3f ns" \
    $resized $raised [dict size $groups] $most]

# REPAIR
# Slews and loads are mended first, then setup, then hold with delay cells beside the failing endpoints,
# and then slews and loads once more, since a hold buffer may drive a long wire to an SRAM pin.
# The core reset's tree is held for that repair, which on these parasitics would buffer its long upper
# nets again as chains.
# scan_en is a constant in every mode, so its nets are repaired with the enable free in scan capture.
proc repair_limits {} {
    set reset_nets [reset_fanout_nets]
    set_dont_touch [get_nets $reset_nets]
    set_mode scan_capture
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    set_mode [lindex $::scene_modes 0]
    unset_dont_touch [get_nets $reset_nets]
}
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
repair_limits
detailed_placement
global_route -end_incremental
puts "ECO [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added, [expr {$cells - $before}] fillers taken out"
filler_placement $fill_cells
global_connect
check_placement

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
check_routed_wiring
check_antennas

write_db $build_dir/11_eco.odb
