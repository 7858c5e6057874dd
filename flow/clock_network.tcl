# Clock nets from the clock ports down to the sinks, through buffers, inverters, clock gates and the
# clock unit's muxes and OR. Each entry is {net level leaf}, where a leaf net drives a register or SRAM clock pin.
proc clock_network {block} {
    set found {}
    set queue {}
    foreach port {clk_a clk_b clk_ring clk_scan} {
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL"} { lappend queue [list $net 0] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        if {[dict exists $found [$net getName]]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [expr {[string match *buf* $master] ? "X" : "Y"}]
            } elseif {[string match *lgcp_1 $master] && $pin eq "CLK"} {
                set output GCLK
            } elseif {[string match u_clocks.* [$inst getName]] && [regexp {^sg13g2_(mux2|or2)_} $master] && $pin ne "S"} {
                set output X
            } else {
                set leaf 1
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend queue [list $next [expr {$level + 1}]] }
        }
        dict set found [$net getName] [list $net $level $leaf]
    }
    return [dict values $found]
}

proc net_length {net} {
    set box [$net getTermBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {([$box dx] + [$box dy]) / double($dbu)}
}

# Each leaf buffer of the tree goes to the middle of the sinks that it drives and joins the group of the
# region that the middle lies in. The legalizer keeps every cell outside a region that is not in its group,
# so without that the leaf buffers of the engines' registers stood outside the engine regions, and a leaf
# net ran up to 600 um (median 300 um). The tree builder also puts every buffer above the leaves outside
# the regions, along the field's edges and up to 1,200 um from its loads. A buffer whose loads all belong
# to one region therefore follows them in the same way, and the deepest go first so that each finds its
# loads in place. Buffers whose loads span regions stay where the tree builder put them, as do cells of
# the clock unit, gate drivers and dont_touch cells.
proc place_clock_buffers {block} {
    set regions {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} { error "region [$region getName] has no group" }
        foreach box [$region getBoundaries] { lappend regions [list $box $group] }
    }
    set buffers {}
    foreach entry [clock_network $block] {
        lassign $entry net level leaf
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch] || [regexp {^(u_clocks\.|gate_drive_|side_)} [$inst getName]]} continue
        lappend buffers [list [expr {$leaf ? 1000 : $level}] $inst $net $leaf]
    }
    set buffers [lsort -integer -decreasing -index 0 $buffers]
    set moved 0
    set joined 0
    set upper 0
    foreach entry $buffers {
        lassign $entry level inst net leaf
        if {!$leaf} {
            set groups {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set group [[$iterm getInst] getGroup]
                dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
            }
            if {[dict size $groups] != 1 || [dict exists $groups ""]} continue
            incr upper
        }
        set x 0.0
        set y 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
        }
        if {!$loads} continue
        set x [expr {round($x / $loads)}]
        set y [expr {round($y / $loads)}]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
        if {[$inst getGroup] ne "NULL"} continue
        foreach region $regions {
            lassign $region box group
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "CLOCK $moved buffers moved to the middle of their loads, $upper of them above the leaves, $joined of them into a region"
}
