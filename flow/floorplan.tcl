source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_lib
foreach lib $macro_libs { read_liberty $lib }
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock unit's cells and the clock gates stay as instantiated through every repair.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp_1 $master] || ([string match u_clocks.* [$inst getName]] && [regexp {^sg13g2_(mux2|or2)_} $master])} {
        $inst setDoNotTouch 1
    }
}

# AREA
# Registers count at their scan twins' size, and every SRAM input that logic drives at one delay cell,
# which hold at the slow corner will need.
set cell_area 0.0
set macro_area 0.0
set registers 0
set hold_pins 0
set scan_twin [dict create {*}$scan_map]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { incr hold_pins }
        }
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        incr registers
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set hold_master [$db findMaster $hold_cell]
set hold_area [expr {$hold_pins * [$hold_master getWidth] * [$hold_master getHeight] / 1e6}]
set needed [expr {$cell_area + $hold_area + $macro_area}]

set site_width 0.48
set row_height 3.78

# The outline is frozen with the RTL, so a later netlist or ECO can't move it. The netlist's own need is
# still measured, and the stage stops if it no longer fits the frozen core at the planned utilization.
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set measured [expr {$needed / ($core_width * $core_height)}]
puts [format "FLOORPLAN registers %d, cells %.0f um2 with scan, hold cells %d (%.0f um2), macros %.0f um2" \
    $registers $cell_area $hold_pins $hold_area $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, die %.2f x %.2f um = %.3f mm2, aspect %.4f, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
    [expr {$die_width / $die_height}] [expr {100 * $measured}]]
if {abs($measured - $utilization) > $utilization_tolerance} {
    error [format "the netlist fills %.2f%% of the frozen core, outside %.0f%% +- %.0f%%" \
        [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
if {$die_width * $die_height > $die_area_limit} {
    error "die of [expr {$die_width * $die_height / 1e6}] mm2 is over the outline"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# MACROS
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$core_margin_x + $core_width}]
set top [expr {$core_margin_y + $core_height}]
set count_master [$db findMaster $count_buffer]
set metric_master [$db findMaster $metric_buffer]
set count_width [expr {[$count_master getWidth] / double($dbu)}]
set count_height [expr {[$count_master getHeight] / double($dbu)}]
set metric_width [expr {[$metric_master getWidth] / double($dbu)}]
set metric_height [expr {[$metric_master getHeight] / double($dbu)}]

# Rows 0 and 1 face channel A with their pins, rows 2 and 3 face channel B, and rows 1 and 2 stand back to back.
set row_top(0) $top
set row_top(1) [expr {$top - $count_height - $channel_height}]
set row_top(2) [expr {$row_top(1) - $count_height - $macro_gap}]
set row_top(3) [expr {$row_top(2) - $count_height - $channel_height}]
set block_right [expr {$left + 2 * $count_width + $macro_gap}]
set block_bottom [expr {$row_top(3) - $count_height}]
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $count_buffer} continue
    if {![regexp $count_buffer_name [string map {\\ ""} [$inst getName]] -> index]} { error "no count buffer index in [$inst getName]" }
    set bank [expr {$index / 4}]
    set segment [expr {$index % 4}]
    set x [expr {$left + $bank * ($count_width + $macro_gap)}]
    set y [expr {$row_top($segment) - $count_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$segment % 2 ? "MX" : "R0"}] -exact
    lappend placed [$inst getName]
}
if {[llength $placed] != 8} { error "found [llength $placed] count buffers, not 8" }

# Metric buffers sit on the north and south edges of the engine field, each in its engine's column.
# The field starts east of the clock corridor and leaves a strip along the east edge for the port stages.
set field_left [expr {$block_right + $clock_corridor}]
set region_width [expr {($right - $output_strip - $field_left) / 2}]
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $metric_buffer} continue
    if {![regexp $metric_buffer_name [string map {\\ ""} [$inst getName]] -> lane]} { error "no lane in [$inst getName]" }
    set column [expr {$lane % 2}]
    set x [expr {$field_left + ($column + 0.5) * $region_width - $metric_width / 2}]
    set x [expr {round($x / $site_width) * $site_width}]
    if {$lane < 2} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $metric_height}]] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX -exact
    }
    lappend placed [$inst getName]
}
if {[llength $placed] != 4} { error "found [llength $placed] metric buffers, not 4" }

# Rows in the 20 um gaps between count buffers are dropped, since cells there would have no pin access.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $macro_gap}] -row_min_height $macro_gap

# BLOCKAGES
# The middle of each channel carries the wires to the engines, so the placer keeps logic out of it.
foreach channel {A B} row {0 2} {
    set channel_bottom [expr {$row_top($row) - $count_height - $channel_height}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(($channel_bottom + $channel_pin_strip) * $dbu)}] \
        [expr {round($block_right * $dbu)}] [expr {round(($channel_bottom + $channel_height - $channel_pin_strip) * $dbu)}]]
    $blockage setSoft
}

# The clock corridor's ends lie between the SRAM rows, where the horizontal tracks serve the corridor's
# cells, the SRAM pins and the wires into the engine field at once. Cells there are held to a lower density.
foreach {y1 y2} [list [expr {$top - $metric_height - $corridor_end_depth}] $top $bottom [expr {$bottom + $metric_height + $corridor_end_depth}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($block_right * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($field_left * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $corridor_end_density
}

# Each metric buffer's pin edge meets the engine field at its two corners, where the pins' wires turn
# along the edge beside the macro grid's straps. Cells there are held to the same lower density.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $metric_buffer} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set pin_edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] / double($dbu) : [$box yMax] / double($dbu)}]
    foreach {left right} [list [expr {$x1 - $sram_corner_width}] $x1 $x2 [expr {$x2 + $sram_corner_width}]] {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(($pin_edge - $sram_corner_depth) * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($pin_edge + $sram_corner_depth) * $dbu)}]]
        $blockage setMaxDensity $corridor_end_density
    }
}

# ENGINE REGIONS
# Each engine is kept in the quarter of the field beside its metric buffer and its channel mouth.
set field_middle [expr {($top + $bottom) / 2}]
set regions {}
for {set lane 0} {$lane < 4} {incr lane} {
    set column [expr {$lane % 2}]
    set x1 [expr {$field_left + $column * $region_width}]
    set x2 [expr {$x1 + $region_width}]
    set y1 [expr {$lane < 2 ? $field_middle : $bottom}]
    set y2 [expr {$lane < 2 ? $top : $field_middle}]
    set region [odb::dbRegion_create $block engine$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    lappend regions [odb::dbGroup_create $region engine$lane]
    puts "FLOORPLAN engine $lane region [format {%.0f %.0f %.0f %.0f} $x1 $y1 $x2 $y2]"
}

# A metric buffer's gate and capture registers join its lane.
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $lane_name $name -> lane] || [regexp $metric_buffer_name $name -> lane]} {
        [lindex $regions $lane] addInst $inst
    }
}
foreach group $regions { puts "FLOORPLAN [$group getName] holds [llength [$group getInsts]] cells" }

# PINS
# Slot counts and the timing correction enter under the count buffers, where the input stage and detector sit.
set west_pins [concat [get_ports cnt_*] [get_ports tc_*]]
set east_pins [concat [get_ports apr_*] [get_ports ext_*]]
set south_pins [concat [get_ports ring_*] [get_ports rst_*] [get_ports scan_*]]
set clock_pins [get_ports clk_*]
set west_top [expr {max($block_bottom - 20, $bottom + 20 + 2 * 0.42 * [llength $west_pins])}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$bottom + 20}]-$west_top
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$bottom + $metric_height + 20}]-[expr {$top - $metric_height - 20}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$left + 20}]-[expr {$block_right - 20}]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[expr {$block_right + 10}]-[expr {$field_left - 10}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build_dir/1_floorplan.odb
