source scripts/read_layout.tcl
source flow/clock_network.tcl
set pin_slew_cap [limit CLOCK_PIN_SLEW 0.150]

# LIBERTY LIMITS
# max_transition of each cell pin, or the library's default where the pin has none.
set liberty_limit {}
foreach library [corner_libraries $corner] {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set default ""
    regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)} $text -> default
    set cell ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            if {$default ne ""} { dict set liberty_limit $cell/$pin $default }
        } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            dict set liberty_limit $cell/$pin $value
        }
    }
}
if {![dict size $liberty_limit]} { judge liberty 0 "no pin limits read" }

# SDC AND LIBERTY, AS THE TIMER SEES THEM
# Every pin over a limit that the constraints or the libraries set, whichever is tighter.
set violators {}
foreach line [split [with_output_to_variable text { report_check_types -max_slew -violators }] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} { dict set violators $pin $slack }
}
if {![info exists text]} { judge report 0 "no slew report" }

# CLOCK TREE PINS
set block [ord::get_db_block]
set checked 0
set over {}
set worst {}
foreach entry [clock_network $block] {
    lassign $entry net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set name [string map {\\ ""} "[$inst getName]/$pin_name"]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} {
            judge pin 0 "$name is not in the timing graph"
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        if {![dict exists $liberty_limit $master/$pin_name]} {
            judge limit 0 "$master/$pin_name has no Liberty limit"
            continue
        }
        set limit [dict get $liberty_limit $master/$pin_name]
        set kind [expr {[$iterm isOutputSignal] ? "driver" : ([string match RM_IHPSG13_* $master] ? "sram" : "load")}]
        if {$kind eq "load" && ![regexp {^sg13g2_(buf|inv|mux2|or2|s?lgcp)} $master]} { set kind register }
        # Register and SRAM clock pins at the typical corner keep to the sign-off clock-pin limit.
        if {$corner eq "typ" && $kind in {register sram}} { set limit [expr {min($limit, $pin_slew_cap)}] }
        incr checked
        set slack [expr {$limit - $slew}]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $slew $limit $name]
        }
        if {$slack < 0 || [dict exists $violators $name]} { lappend over [list $slack $slew $limit $name] }
    }
}

# RESULT
dict for {kind values} $worst {
    lassign $values slack slew limit name
    judge slew [expr {$slack >= 0}] [format "%-8s worst %.3f ns against %.3f ns at %s" $kind $slew $limit $name]
}
foreach entry [lrange [lsort -real -index 0 $over] 0 19] {
    lassign $entry slack slew limit name
    puts [format "  over: %s %.3f ns, limit %.3f ns" $name $slew $limit]
}
judge clock_pins [expr {$checked > 0 && ![llength $over]}] "[llength $over] of $checked clock tree pins over a limit"

if {$failures} { exit 1 }
