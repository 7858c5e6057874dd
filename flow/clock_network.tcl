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
