source flow/settings.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.def"}]
set markers [expr {[info exists ::env(MARKERS)] ? $::env(MARKERS) : "$report_dir/route_drc.rpt"}]
set summary [expr {[info exists ::env(SUMMARY)] ? $::env(SUMMARY) : "$report_dir/final.summary"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PENDING
# A row of signoff/pending is NAME:CHECK or NAME:CHECK:ITEM and a reason, with * allowed in NAME and ITEM,
# or route.CHECK.ITEM for an item that only this script judges.
# A missing file lists nothing.
set pending {}
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+\S} $line -> key]} { error "$pending_file: no key and reason in '$line'" }
        # A key without a colon is this script's own: route.CHECK.ITEM, which sign-off does not read.
        if {[regexp {^route\.([^.:]+)\.(\S+)$} $key -> check item]} {
            lappend pending [list $check $item]
            continue
        }
        lassign [split $key :] name check item
        if {[string match $name $design]} { lappend pending [list $check [expr {$item eq "" ? "*" : $item}]] }
    }
    close $stream
}

set failures 0
proc listed {check item} {
    foreach row $::pending {
        if {[lindex $row 0] eq $check && [string match [lindex $row 1] $item]} { return 1 }
    }
    return 0
}
proc judge {check item passed text} {
    set listed [expr {!$passed && [listed $check $item]}]
    puts [format "%-8s %-34s %s  %s" $check $item [expr {$passed ? "PASS" : ($listed ? "PENDING" : "FAIL")}] $text]
    if {!$passed && !$listed} { incr ::failures }
}

# ROUTER MARKERS
# The router writes every marker it leaves into its report, which is empty on a clean route.
if {![file exists $markers]} {
    judge routing markers 0 "no marker report $markers"
} else {
    set stream [open $markers]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    judge routing markers [expr {$count == 0}] "$count router markers"
}

# GLOBAL ROUTE
set overflow_file $report_dir/overflow.txt
if {![file exists $overflow_file]} {
    judge routing overflow 0 "no overflow count $overflow_file"
} else {
    set stream [open $overflow_file]
    set found [regexp {^overflow (\d+)} [read $stream] -> overflow]
    close $stream
    if {!$found} {
        judge routing overflow 0 "unparsed $overflow_file"
    } else {
        judge routing overflow [expr {$overflow == 0}] "$overflow gcell edges over capacity in the last global route"
    }
}

# NETS
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
judge routing unrouted [expr {![llength $unrouted]}] "[llength $unrouted] of $signal_nets nets without wires [lrange $unrouted 0 4]"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    judge macros $name [expr {$inside && $on_grid && $fixed}] "inside core $inside, on the 5 nm grid $on_grid, fixed $fixed"
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $i] x1 y1 x2 y2
        lassign [lindex $macros $j] u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} { incr overlaps }
    }
}
judge macros overlaps [expr {$overlaps == 0 && [llength $macros] == 12}] "[llength $macros] macros, $overlaps overlapping pairs"

# SUPPLIES
# Every supply pin of every instance must sit on VDD or VSS, and both nets must carry wires.
set open_pins 0
set first ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$first eq ""} { set first "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
judge grid pins [expr {$open_pins == 0}] "$open_pins supply pins off VDD and VSS $first"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wired [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}]
    judge grid $name $wired "special wiring present $wired"
}

# SLACK
# The flow's last timing, on extracted parasitics, one line for each mode and corner.
if {![file exists $summary]} {
    judge slack summary 0 "no timing summary $summary"
} else {
    set stream [open $summary]
    set scenes 0
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+)_(slow|typ|fast) setup (\S+) (\S+) hold (\S+) (\S+)$} $line -> mode corner setup setup_total hold hold_total]} {
            judge slack line 0 "unparsed line '$line'"
            continue
        }
        incr scenes
        set corner [dict get $corner_cells $corner]
        judge slack setup/$mode/$corner [expr {$setup >= 0}] "worst $setup ns, total $setup_total ns"
        judge slack hold/$mode/$corner [expr {$hold >= 0}] "worst $hold ns, total $hold_total ns"
    }
    close $stream
    if {!$scenes} { judge slack summary 0 "no scene in $summary" }
}

puts [expr {$failures ? "ROUTE FAIL: $failures checks" : "ROUTE PASS"}]
if {$failures} { exit 1 }
