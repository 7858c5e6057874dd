source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/4_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_flops [lsort -unique [dict values $scan_map]]

# CLOCK TREES
# A tree is named by its root: the glitch-free mux output for the core, or a test mux for the ring and each pad side.
foreach inst [$block getInsts] {
    if {![string match u_clocks.* [$inst getName]]} continue
    switch [[$inst getMaster] getName] {
        sg13g2_or2_2 - sg13g2_or2_1 { set root([$inst getName]) core }
        sg13g2_mux2_2 - sg13g2_mux2_1 {
            set net [[$inst findITerm A0] getNet]
            foreach bterm [$net getBTerms] { set root([$inst getName]) [string map {clk_ ""} [$bterm getName]] }
        }
    }
}

# The tree and edge of a register, from its clock pin back through inverters, buffers and clock gates.
proc clock_tree {iterm} {
    global root
    set inverted 0
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return [list none 0] }
        set inst [$driver getInst]
        if {[info exists root([$inst getName])]} { return [list $root([$inst getName]) $inverted] }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inverted
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp_1 $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list "none" 0]
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} continue
    lassign [clock_tree [$inst findITerm CLK]] tree inverted
    if {$tree eq "none"} { error "no clock tree found for [$inst getName]" }
    set tree_of($inst) $tree
    set falling($inst) [expr {$inverted % 2}]
    lappend flops $inst
}

# UNITS
# A register whose only load is the D pin of another register in the same tree, directly or through one gate that
# loads nothing else, stays just ahead of it in the chain. That keeps each synchronizer's stages in order, those
# with a clear gate between the stages too, so no chain leaves a first stage for anything but its second.
proc only_loads {iterms} {
    set loads {}
    foreach iterm $iterms {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] { if {$load ne $iterm} { lappend loads $load } }
        foreach bterm [$net getBTerms] { lappend loads $bterm }
    }
    return $loads
}
foreach inst $flops {
    set loads [only_loads [list [$inst findITerm Q] [$inst findITerm Q_N]]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[catch {$load getInst} next]} continue
    if {[[$load getMTerm] getName] ne "D" && [[$next getMaster] getName] ni $scan_flops} {
        set outputs [lmap iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $outputs] != 1} continue
        set loads [only_loads $outputs]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[catch {$load getInst} next]} continue
    }
    if {[[$load getMTerm] getName] ne "D"} continue
    if {$next eq $inst || ![info exists tree_of($next)] || [info exists previous($next)]} continue
    if {$tree_of($next) ne $tree_of($inst) || $falling($next) != $falling($inst)} continue
    set following($inst) $next
    set previous($next) $inst
}
puts "SCAN [array size following] registers kept just ahead of their only load"
# Heads come first, and a ring of such registers is opened wherever it is met.
set heads {}
foreach inst $flops { if {![info exists previous($inst)]} { lappend heads $inst } }
set units {}
foreach inst [concat $heads $flops] {
    if {[info exists taken($inst)]} continue
    set unit {}
    while {$inst ne "" && ![info exists taken($inst)]} {
        lappend unit $inst
        set taken($inst) 1
        set inst [expr {[info exists following($inst)] ? $following($inst) : ""}]
    }
    lappend units $unit
}

# ORDER
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set band_height [expr {[[$block getCoreArea] dy] / $dbu / (2 * $scan_chains)}]
proc serpentine {unit} {
    lassign [location [lindex $unit 0]] x y
    set band [expr {int(($y - $::core_bottom) / $::band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}] $::falling([lindex $unit 0])]
}
set by_tree [dict create]
foreach unit $units {
    dict lappend by_tree $tree_of([lindex $unit 0]) [list {*}[serpentine $unit] $unit]
}
foreach tree [dict keys $by_tree] {
    set sorted [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_tree $tree]]]
    dict set by_tree $tree [lmap entry $sorted { lindex $entry 3 }]
}

# CHAINS
# The small trees ride in two chains between lockup latches: the pad sides in chain 0, the ring in the last.
set guests [dict create 0 {} [expr {$scan_chains - 1}] {}]
foreach tree {b a} { if {[dict exists $by_tree $tree]} { dict lappend guests 0 [dict get $by_tree $tree] } }
if {[dict exists $by_tree ring]} { dict lappend guests [expr {$scan_chains - 1}] [dict get $by_tree ring] }
foreach tree [dict keys $by_tree] {
    if {$tree ni {core ring a b}} { error "registers on an unknown tree $tree" }
}
set total [llength $flops]
set core_units [dict get $by_tree core]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set guest_flops 0
    if {[dict exists $guests $chain]} {
        foreach segment [dict get $guests $chain] { incr guest_flops [llength [concat {*}$segment]] }
    }
    set quota [expr {$chain == $scan_chains - 1 ? $total : ($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains - $guest_flops}]
    set own {}
    set count 0
    while {$count < $quota && $start < [llength $core_units]} {
        set unit [lindex $core_units $start]
        lappend own $unit
        incr count [llength $unit]
        incr start
    }
    set segments [list $own]
    if {[dict exists $guests $chain] && [llength [dict get $guests $chain]]} {
        set half [expr {[llength $own] / 2}]
        set segments [list [lrange $own 0 $half-1] {*}[dict get $guests $chain] [lrange $own $half end]]
    }
    lappend chains $segments
}

# STITCH
set tie_master [$db findMaster $tie_high]
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster sg13g2_buf_4]
set lockups 0
proc place_near {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName].scan_q]
        [$inst findITerm Q] connect $net
    }
    return $net
}
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set last ""
    set length 0
    foreach segment [lindex $chains $chain] {
        # Falling-edge registers lead their segment, so no value passes two registers in one cycle.
        set members [concat {*}[lsort -command {apply {{a b} { expr {$::falling([lindex $b 0]) - $::falling([lindex $a 0])} }}} $segment]]
        if {![llength $members]} continue
        if {$last ne "" && $tree_of($last) ne $tree_of([lindex $members 0])} {
            # A lockup latch holds the launching tree's data for half a cycle, so the other tree's skew can't race it.
            set name "scan_lockup_$chain\_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master $name\_tie]
            set tie_net [odb::dbNet_create $block $name\_reset_b]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set net [odb::dbNet_create $block $name\_q]
            [$latch findITerm Q] connect $net
            lassign [location $last] x1 y1
            lassign [location [lindex $members 0]] x2 y2
            place_near $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            place_near $tie [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            puts $report "$chain lockup $name $tree_of($last)"
            incr lockups
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
            set last $inst
            incr length
            puts $report "$chain [expr {$falling($inst) ? "fall" : "rise"}] [string map {\\ ""} [$inst getName]] $tree_of($inst)"
        }
    }

    # The RTL ties each scan output low; the tie goes and a buffer drives the port from the chain.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] { if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [location $last] x y
    place_near $buffer $x $y
    puts "SCAN chain $chain: $length registers"
}
close $report
puts "SCAN [llength $flops] registers in $scan_chains chains with $lockups lockup latches"

global_connect
write_db $build_dir/5_stitched.odb
