# Standard-cell and SRAM Liberty of one corner, as sign-off reads them.
proc corner_libraries {corner} {
    global platform_dir sram_dir count_buffer metric_buffer corner_cells corner_srams
    set libraries [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib]
    foreach name [list $count_buffer $metric_buffer] {
        set ending [dict get $corner_srams $corner]
        lappend libraries [lindex [glob $platform_dir/lib/${name}_$ending.lib $sram_dir/lib/${name}_$ending.lib] 0]
    }
    return $libraries
}

# PARASITICS BY CORNER
# Sign-off extracts with the cut resistances of the technology LEF and scales capacitance by 1.12 at the
# slow corner and 0.88 at the fast one. The platform's RC script sets vias to a tenth of the LEF's
# resistance, so the LEF's values are put back after it, and each scene gets its corner's capacitance.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc corner_parasitics {} {
    global rc_script corner_capacitance
    set tech [ord::get_db_tech]
    set cuts {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT"} { dict set cuts [$layer getName] [$layer getResistance] }
    }
    source $rc_script
    dict for {name ohms} $cuts { [$tech findLayer $name] setResistance $ohms }

    set stream [open $rc_script]
    set text [read $stream]
    close $stream
    set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
    set wires [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
    if {[llength $layers] != 20 || [llength $wires] != 8} { error "unexpected layer and wire lines in $rc_script" }
    foreach scene [sta::scenes] {
        set name [$scene name]
        set factor [dict get $corner_capacitance [lindex [split $name _] end]]
        foreach {line layer resistance capacitance} $layers {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $name
        }
        foreach {line kind resistance capacitance} $wires {
            set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $name
        }
    }
}

# A copy of an extracted SPEF with the corner's capacitance factor in its unit line.
proc corner_spef {source target corner} {
    global corner_capacitance
    set stream [open $source]
    set text [read $stream]
    close $stream
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [dict get $corner_capacitance $corner] PF\n" text]} {
        error "$source has no capacitance unit of 1 PF"
    }
    set stream [open $target w]
    puts -nonewline $stream $text
    close $stream
}
