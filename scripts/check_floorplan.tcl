source flow/settings.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.placed.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {name passed text} {
    puts [format "%-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} { incr ::failures }
}
proc microns {value} { expr {$value / double($::dbu)} }
proc plain {name} { string map {\\ ""} $name }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
judge die_area [expr {$die_area <= $die_area_limit}] [format "%.3f mm2, at most %.3f" [expr {$die_area / 1e6}] [expr {$die_area_limit / 1e6}]]
set aspect [expr {$die_width / $die_height}]
judge aspect [expr {abs($aspect - $aspect_ratio) <= 0.015}] [format "%.4f, within 0.015 of %.2f" $aspect $aspect_ratio]

# UTILIZATION
# Cells as placed, the SRAM hold cells still to come, and the macros, over the core.
set cell_area 0.0
set macro_area 0.0
set hold_pins 0
set plain_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { incr hold_pins }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $scan_map [$master getName]]} { incr plain_registers }
    }
}
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_area [expr {$hold_pins * [microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set measured [expr {($cell_area + $hold_area + $macro_area) / $core_area}]
judge utilization [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.0f, hold cells %.0f, macros %.0f um2), within %.0f points of %.0f%%" [expr {100 * $measured}] \
        $cell_area $hold_area $macro_area [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]

# MACROS
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set closest 1e9
set pair ""
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
        set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
        set gap [microns [expr {hypot($dx, $dy)}]]
        if {$gap < $closest} {
            set closest $gap
            set pair "[plain [$first getName]] and [plain [$second getName]]"
        }
    }
}
judge macro_gap [expr {[llength $macros] == 12 && $closest >= 20.0}] [format "%d macros, closest %.2f um apart (%s), at least 20" [llength $macros] $closest $pair]

# Count buffers face their channel in alternate rows, metric buffers face the engine field.
set wrong {}
foreach inst $macros {
    set name [plain [$inst getName]]
    if {[regexp $count_buffer_name $name -> index]} {
        set wanted [expr {$index % 2 ? "MX" : "R0"}]
    } elseif {[regexp $metric_buffer_name $name -> lane]} {
        set wanted [expr {$lane < 2 ? "R0" : "MX"}]
    } else {
        set wanted "none"
    }
    if {[$inst getOrient] ne $wanted} { lappend wrong "$name [$inst getOrient] (wanted $wanted)" }
}
judge orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "every macro faces its channel or engine"}]

# PINS
set edges {cnt_ west tc_ west apr_ east ext_ east ring_ south rst_ south scan_ south clk_ south}
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {prefix edge} $edges { if {[string match $prefix* $name]} { set wanted $edge } }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    if {$wanted eq "" || $nearest ne $wanted} { lappend wrong "$name on the $nearest edge" }
}
judge pin_edges [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every signal pin on its edge"}]

# CHANNEL KEEP-OUTS
# A channel is the space between two rows of count buffers whose pins face each other.
set channels {}
foreach upper $macros {
    if {[$upper getOrient] ne "R0" || ![regexp $count_buffer_name [plain [$upper getName]]]} continue
    set a [$upper getBBox]
    set facing ""
    foreach lower $macros {
        set b [$lower getBBox]
        if {$lower eq $upper || [$b xMax] <= [$a xMin] || [$b xMin] >= [$a xMax] || [$b yMax] > [$a yMin]} continue
        if {$facing eq "" || [$b yMax] > [[$facing getBBox] yMax]} { set facing $lower }
    }
    if {$facing ne "" && [$facing getOrient] eq "MX" && [regexp $count_buffer_name [plain [$facing getName]]]} {
        lappend channels [list [$a xMin] [[$facing getBBox] yMax] [$a xMax] [$a yMin]]
    }
}
set bare {}
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2
            && [$box getDY] >= ($y2 - $y1) / 3} { set covered 1 }
    }
    if {!$covered} { lappend bare [format "%.0f %.0f %.0f %.0f" [microns $x1] [microns $y1] [microns $x2] [microns $y2]] }
}
judge keep_outs [expr {[llength $channels] == 4 && ![llength $bare]}] \
    "[llength $channels] channel sections, [expr {[llength $bare] ? "without a soft blockage: [join $bare {, }]" : "each under a soft blockage"}]"

# ROUTING LAYERS
judge routing_layers [expr {$min_routing_layer eq "Metal1" && $max_routing_layer eq "Metal5"}] "$min_routing_layer to $max_routing_layer"

# SCAN CHAINS
set roots {}
foreach inst [$block getInsts] {
    if {![string match u_clocks.* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_or2_* $master]} { dict set roots [$inst getName] core }
    if {[string match sg13g2_mux2_* $master]} {
        foreach bterm [[[$inst findITerm A0] getNet] getBTerms] { dict set roots [$inst getName] [$bterm getName] }
    }
}
proc tree_of {inst} {
    set iterm [$inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_latch ? "GATE_N" : "CLK"}]]
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set cell [$driver getInst]
        if {[dict exists $::roots [$cell getName]]} { return [dict get $::roots [$cell getName]] }
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(inv|buf)_} $master]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_*lgcp_1 $master]} {
            set iterm [$cell findITerm CLK]
        } else {
            return none
        }
    }
}
set scan_cells [lsort -unique [dict values $scan_map]]

# The pins that a net reaches, past the buffers that repair put into it.
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match scan_out_buffer* [$inst getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend found $bterm }
    }
    return $found
}

set lengths {}
set seen 0
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    set latch_between 0
    while 1 {
        set next {}
        foreach iterm [reached $net] {
            if {[catch {$iterm getInst} inst]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $scan_cells) || ($pin eq "D" && $master eq $lockup_latch)
                || ($pin eq "A" && [string match scan_out_buffer* [$inst getName]])} { lappend next $inst }
        }
        if {[llength $next] != 1} {
            lappend problems "chain $chain has [llength $next] successors after [expr {$previous eq "" ? "its input" : [plain [$previous getName]]}]"
            break
        }
        set next [lindex $next 0]
        set master [[$next getMaster] getName]
        if {$master eq $lockup_latch} {
            set latch_between 1
            set net [[$next findITerm Q] getNet]
            continue
        }
        if {$master ni $scan_cells} {
            set ports [lmap bterm [reached [[$next findITerm X] getNet]] { $bterm getName }]
            if {$ports ne [list "scan_out\[$chain\]"]} { lappend problems "chain $chain ends on $ports, not scan_out\[$chain\]" }
            if {$previous ne "" && [string match {*.stage\[0\]*} [plain [$previous getName]]]} {
                lappend problems "chain $chain ends on the synchronizer stage [plain [$previous getName]]"
            }
            break
        }
        if {$previous ne ""} {
            if {[tree_of $previous] ne [tree_of $next] && !$latch_between} {
                lappend problems "chain $chain passes from [tree_of $previous] to [tree_of $next] at [plain [$next getName]] without a lockup latch"
            }
            set name [plain [$previous getName]]
            if {[regexp {^(.*)\.stage\[0\]} $name -> synchronizer] && ![string match "$synchronizer.stage?1?*" [plain [$next getName]]]} {
                lappend problems "chain $chain leaves the synchronizer stage $name for [plain [$next getName]]"
            }
        }
        set previous $next
        set latch_between 0
        incr length
        incr seen
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
}
set registers 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_cells} { incr registers } }
if {$plain_registers} { lappend problems "$plain_registers registers are no scan flops" }
if {$seen != $registers} { lappend problems "the chains hold $seen of $registers scan flops" }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $longest / 100 + 8} { lappend problems "chains from $shortest to $longest registers" }
judge scan_chains [expr {[llength $lengths] == 8 && ![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains of $shortest to $longest registers, $seen in all"}]

if {$failures} {
    puts "FLOORPLAN CHECK FAILED ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
