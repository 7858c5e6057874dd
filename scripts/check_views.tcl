source flow/settings.tcl
source flow/corners.tcl
set_thread_count 4
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.def"}]
set check_dir $views_dir/checks
file mkdir $check_dir

set mismatches 0
proc mismatch {text} {
    incr ::mismatches
    if {$::mismatches <= 40} { puts "  mismatch: $text" }
}
proc verdict {name text} {
    if {$::mismatches} {
        puts "VIEWS FAIL $name: $::mismatches mismatches, $text"
        exit 1
    }
    puts "VIEWS PASS $name: $text"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

switch $view {
lef {
    # ABSTRACT AGAINST THE ROUTED DEF
    set lef $views_dir/$design.lef
    read_lef -library $lef
    read_def $def
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || $master eq ""} {
        puts "VIEWS FAIL lef: $lef has no macro $design"
        exit 1
    }
    set units [$block getDefUnits]
    set die [$block getDieArea]
    set die_x [$die xMin]
    set die_y [$die yMin]
    set die_width [expr {[$die xMax] - $die_x}]
    set die_height [expr {[$die yMax] - $die_y}]

    # SIZE
    if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
        mismatch [format "size %.3f x %.3f um against the die's %.3f x %.3f um" \
            [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
            [expr {double($die_width) / $units}] [expr {double($die_height) / $units}]]
    }

    # PINS
    # A shape is kept as its layer, its corners against the die's lower left corner, and the edge it
    # touches (inside for a shape that touches none, such as a power strap).
    proc shape {box} {
        global die_x die_y die_width die_height
        set x0 [expr {[$box xMin] - $die_x}]
        set y0 [expr {[$box yMin] - $die_y}]
        set x1 [expr {[$box xMax] - $die_x}]
        set y1 [expr {[$box yMax] - $die_y}]
        set side inside
        if {$x0 == 0} { set side west } elseif {$x1 == $die_width} { set side east } \
            elseif {$y0 == 0} { set side south } elseif {$y1 == $die_height} { set side north }
        list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 $side
    }
    set def_pins {}
    foreach term [$block getBTerms] {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { lappend shapes [shape $box] }
        }
        dict set def_pins [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { lappend shapes [shape $box] }
            }
        }
        dict set lef_pins [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
    }
    foreach name [lsort [dict keys $def_pins]] {
        if {![dict exists $lef_pins $name]} {
            mismatch "pin $name is in the DEF and not in the LEF"
            continue
        }
        lassign [dict get $def_pins $name] def_direction def_use def_shapes
        lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
        if {$def_direction ne $lef_direction || $def_use ne $lef_use} {
            mismatch "pin $name is $lef_direction $lef_use in the LEF and $def_direction $def_use in the DEF"
        }
        if {$def_shapes ne $lef_shapes} {
            set missing [lmap item $def_shapes { if {$item in $lef_shapes} continue; set item }]
            set extra [lmap item $lef_shapes { if {$item in $def_shapes} continue; set item }]
            mismatch "pin $name: [llength $missing] DEF shapes not in the LEF ([lrange $missing 0 1]), [llength $extra] LEF shapes not in the DEF ([lrange $extra 0 1])"
        }
    }
    foreach name [lsort [dict keys $lef_pins]] {
        if {![dict exists $def_pins $name]} { mismatch "pin $name is in the LEF and not in the DEF" }
    }

    # Pins by edge and layer, for the integration notes.
    set sides {}
    dict for {name pin} $def_pins {
        foreach item [lindex $pin 2] { dict set sides "[lindex $item 5] [lindex $item 0]" $name 1 }
    }
    foreach key [lsort [dict keys $sides]] { puts "  pins on $key: [dict size [dict get $sides $key]]" }

    # OBSTRUCTIONS
    # Every routing layer that the layout uses must be closed over the whole die, and no other. Use is taken
    # from the routed and special wires, the pins, and the layouts of the placed cells and SRAMs.
    set routing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
    }
    set used {}
    set words [exec grep -o -E {(ROUTED|NEW|FIXED|COVER|SHIELD) [A-Za-z0-9_]+} $def | sort -u]
    foreach {keyword layer} $words {
        if {$layer in $routing} { dict set used $layer wires }
    }
    dict for {name pin} $def_pins {
        foreach item [lindex $pin 2] { dict set used [lindex $item 0] pins }
    }
    set masters {}
    foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
    dict for {name cell} $masters {
        foreach box [$cell getObstructions] {
            if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] cells }
        }
        foreach term [$cell getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] cells }
                }
            }
        }
    }
    set closed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $die_width && [$box yMax] >= $die_height} {
            dict set closed $layer 1
        } elseif {![dict exists $closed $layer]} {
            dict set closed $layer 0
        }
    }
    foreach layer $routing {
        set in_def [dict exists $used $layer]
        set in_lef [expr {[dict exists $closed $layer] && [dict get $closed $layer]}]
        if {$in_def && !$in_lef} { mismatch "$layer is used in the DEF ([dict get $used $layer]) and not closed in the LEF" }
        if {!$in_def && [dict exists $closed $layer]} { mismatch "$layer has obstructions in the LEF and is unused in the DEF" }
    }
    set obstructed [lsort [dict keys $closed]]
    verdict lef [format "%d pins, %.2f x %.2f um, obstructions on %s" [dict size $def_pins] \
        [expr {double($die_width) / $units}] [expr {double($die_height) / $units}] [join $obstructed {, }]]
}
liberty {
    # TIMING MODEL AGAINST FLAT TIMING
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set model $views_dir/${design}_${mode}_$corner.lib
    if {![file exists $model]} {
        puts "VIEWS FAIL $mode $corner: no model $model"
        exit 1
    }

    # MODEL
    # Each table is read at zero slew on its transition axes, where its first index lies. The load axis is
    # the total net capacitance, so it is read at the mode's output load plus the pin's own capacitance,
    # which stands for the block's wire to the port and which a top adds to the net.
    set templates {}
    set arcs {}
    set pin_capacitance {}
    set stream [open $model]
    set group ""
    set table ""
    set owner ""
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^lu_table_template\((\w+)\)} $line -> group]} continue
        if {$group ne "" && [regexp {^(variable_\d|index_\d)\s*(?::\s*(\w+)|\("([^"]*)"\))} $line -> key word list]} {
            dict set templates $group $key [expr {$word ne "" ? $word : [split $list ,]}]
            continue
        }
        if {[regexp {^(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
            set group ""
            set owner ""
            if {$kind eq "pin"} {
                set port $name
                set owner $name
            }
            continue
        }
        if {$owner ne "" && [regexp {^(rise_|fall_|)capacitance\s*:\s*([0-9.eE+-]+)} $line -> edge value]} {
            dict set pin_capacitance $owner [expr {$edge eq "" ? "any" : [string trimright $edge _]}] $value
            continue
        }
        if {$line eq "timing() \{"} {
            set owner ""
            set arc [dict create port $port related "" type "" early 0]
            set table ""
            continue
        }
        if {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} { dict set arc related $related }
        if {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} { dict set arc type $type }
        if {[regexp {^sdf_cond} $line]} { dict set arc early 1 }
        if {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
            set rows {}
            continue
        }
        if {$table ne "" && [regexp {"([^"]+)"} $line -> row]} {
            lappend rows [split $row ,]
            if {[string match *)\; $line]} {
                dict set arc $table [list $template $rows]
                lappend arcs $arc
                set table ""
            }
        }
    }
    close $stream

    # The output load comes from the mode's constraints, as the flat timing below uses it.
    set model_sdc $views_dir/model/$mode.sdc
    set stream [open $model_sdc]
    set text [read $stream]
    close $stream
    if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} $text -> output_load]} {
        puts "VIEWS FAIL $mode $corner: no output load in $model_sdc"
        exit 1
    }

    proc table_value {templates template rows load} {
        if {$template eq "scalar"} { return [lindex $rows 0 0] }
        set axes [dict get $templates $template]
        set load_axis ""
        foreach variable {variable_1 variable_2} index {index_1 index_2} {
            if {![dict exists $axes $variable]} continue
            if {[string match *capacitance [dict get $axes $variable]]} {
                set load_axis $index
            } elseif {[lindex [dict get $axes $index] 0] != 0} {
                error "template $template does not start at zero slew"
            }
        }
        if {$load_axis eq ""} { return [lindex $rows 0 0] }
        set loads [dict get $axes $load_axis]
        set values [expr {$load_axis eq "index_1" ? [lmap row $rows { lindex $row 0 }] : [lindex $rows 0]}]
        set at [expr {max(0, min([llength $loads] - 2, [llength [lmap value $loads { if {$value > $load} break; set value }]] - 1))}]
        set low [lindex $loads $at]
        set high [lindex $loads $at+1]
        expr {[lindex $values $at] + ($load - $low) / ($high - $low) * ([lindex $values $at+1] - [lindex $values $at])}
    }

    # Figures by port, clock, kind (setup, hold, late, early) and edge at the port.
    set figures {}
    foreach arc $arcs {
        set kind [dict get $arc type]
        switch $kind {
            setup_rising { set kind setup }
            hold_rising { set kind hold }
            rising_edge { set kind [expr {[dict get $arc early] ? "early" : "late"}] }
            default continue
        }
        set port [dict get $arc port]
        foreach {table edge} {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} {
            if {![dict exists $arc $table]} continue
            lassign [dict get $arc $table] template rows
            set load $output_load
            foreach key [list $edge any] {
                if {[dict exists $pin_capacitance $port $key]} {
                    set load [expr {$output_load + [dict get $pin_capacitance $port $key]}]
                    break
                }
            }
            dict set figures [list $port [dict get $arc related] $kind $edge] \
                [table_value $templates $template $rows $load]
        }
    }
    # A model with one clock-to-output group gives it for early and late alike.
    dict for {key value} $figures {
        lassign $key port clock kind edge
        if {$kind eq "late" && ![dict exists $figures [list $port $clock early $edge]]} {
            dict set figures [list $port $clock early $edge] $value
        }
    }

    # FLAT TIMING
    # The routed DEF at this corner, with the mode's constraints as the model was written from them. The
    # model leaves clock uncertainty to its user, so it is set to zero here. Each port then takes a zero
    # delay against the clock of its model arcs, one clock at a time.
    foreach library [corner_libraries $corner] { read_liberty $library }
    read_def $def
    read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/${design}_$corner.spef"}]
    set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_(input|output)_delay\s}]
    file copy -force $views_dir/model/clock_unit.tcl $check_dir/clock_unit.tcl
    set flat_sdc $check_dir/$mode.sdc
    set stream [open $flat_sdc w]
    puts $stream [join $lines \n]
    close $stream
    set ::clock_tree_built 1
    read_sdc $flat_sdc
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold 0.0 [all_clocks]

    # The model carries the derates in its setup and hold figures but not in its clock-to-output delays,
    # which a top derates as it derates any cell. They are derated here as the top would.
    set derate [dict create early 1.0 late 1.0]
    foreach kind {early late} {
        if {[regexp "set_timing_derate\\s+-$kind\\s+(\[0-9.\]+)" $text -> factor]} { dict set derate $kind $factor }
    }
    dict for {key value} $figures {
        set kind [lindex $key 2]
        if {$kind in {early late}} { dict set figures $key [expr {$value * [dict get $derate $kind]}] }
    }

    set related {}
    dict for {key value} $figures {
        lassign $key port clock
        dict set related $port $clock 1
    }
    # A port without arcs is timed against the clock that most arcs name, so that a path which the
    # model left out is found.
    set counts {}
    dict for {port clocks} $related {
        foreach clock [dict keys $clocks] { dict incr counts $clock }
    }
    set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach object [all_inputs] {
        set port [get_full_name $object]
        if {![dict exists $related $port] && $port ni $clock_ports} { dict set related $port $main_clock 1 }
    }
    foreach object [all_outputs] {
        set port [get_full_name $object]
        if {![dict exists $related $port]} { dict set related $port $main_clock 1 }
    }
    # Ports held by case analysis carry no timing. The resets are bounded by a set_max_delay from the port,
    # which a model cannot carry, so the top takes their bound from the SDC view and they are not compared.
    set skipped {}
    foreach {line value names} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)} $text] {
        foreach object [get_ports $names] { dict set skipped [get_full_name $object] "held at $value" }
    }
    foreach {line names} [regexp -all -inline -line {^\s*set_max_delay\s.*-from\s+\[get_ports\s+\{?([^\]\}]+)} $text] {
        foreach object [get_ports $names] { dict set skipped [get_full_name $object] "bounded by set_max_delay" }
    }
    dict for {port reason} $skipped {
        puts "  not compared: $port, $reason"
        dict unset related $port
    }
    set rounds {}
    dict for {port clocks} $related {
        set round 0
        foreach clock [lsort [dict keys $clocks]] {
            dict lappend rounds $round [list $port $clock]
            incr round
        }
    }

    set compared 0
    set worst 0.0
    set table [open $check_dir/${mode}_$corner.compare w]
    dict for {round pairs} $rounds {
        foreach pair $pairs {
            lassign $pair port clock
            set object [get_ports $port]
            if {[get_property $object direction] eq "input"} {
                set_input_delay 0.0 -clock $clock $object
            } else {
                set_output_delay 0.0 -clock $clock $object
            }
        }
        foreach pair $pairs {
            lassign $pair port clock
            set object [get_ports $port]
            set period [get_property [get_clocks $clock] period]
            foreach edge {rise fall} {
                set late [get_property $object slack_max_$edge]
                set early [get_property $object slack_min_$edge]
                if {[get_property $object direction] eq "input"} {
                    set flat [dict create setup [expr {$period - $late}] hold [expr {-$early}]]
                } else {
                    set flat [dict create late [expr {$period - $late}] early $early]
                }
                dict for {kind value} $flat {
                    set key [list $port $clock $kind $edge]
                    set timed [expr {abs($value) < 1e6}]
                    if {![dict exists $figures $key]} {
                        if {$timed} { mismatch "$port $kind $edge against $clock: flat timing gives [format %.4f $value] ns, the model has no arc" }
                        continue
                    }
                    set figure [dict get $figures $key]
                    if {!$timed} {
                        mismatch "$port $kind $edge against $clock: the model gives $figure ns, flat timing has no path"
                        continue
                    }
                    set difference [expr {$figure - $value}]
                    set allowed [expr {max(0.010, 0.01 * abs($value))}]
                    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" $port $clock $kind $edge $figure $value $difference]
                    incr compared
                    if {abs($difference) > abs($worst)} { set worst $difference }
                    if {abs($difference) > $allowed} {
                        mismatch [format "%s %s %s against %s: model %.4f ns, flat %.4f ns" $port $kind $edge $clock $figure $value]
                    }
                }
            }
        }
    }
    close $table
    if {!$compared} { mismatch "no figure compared" }
    verdict "$mode $corner" [format "%d figures compared, largest difference %+.4f ns, %d ports not compared" $compared $worst [dict size $skipped]]
}
default { error "unknown view $view" }
}
