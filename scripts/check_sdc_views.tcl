# sta keeps its thread command in its own namespace.
if {[info commands set_thread_count] eq ""} { interp alias {} set_thread_count {} sta::set_thread_count }
source flow/settings.tcl
source flow/corners.tcl
set_thread_count 1
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set table $::env(TABLE)
set name "$mode $corner"

# Every input and output delay as the timer holds it, by port, clock, min or max and edge. The figure is
# the time at the port that the delay implies, counted from the clock edge at the clock's source: the
# arrival for an input (reference arrival plus delay) and the required time for an output (reference
# arrival minus delay). Without a reference pin the reference arrival is zero.
proc port_delays {written} {
    # sta crashed on an arrival asked for by property before the timing was first brought up to date.
    report_wns
    write_sdc -digits 6 $written
    set stream [open $written]
    set lines [split [read $stream] \n]
    close $stream
    set delays {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s} $line -> direction delay]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} { error "no clock: $line" }
        if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports]} { error "no port: $line" }
        set sides [expr {[regexp { -min } $line] ? "min" : [regexp { -max } $line] ? "max" : "min max"}]
        set edges [expr {[regexp { -rise } $line] ? "rise" : [regexp { -fall } $line] ? "fall" : "rise fall"}]
        set clock_edge [expr {[regexp { -clock_fall } $line] ? "fall" : "rise"}]
        set reference ""
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
        foreach side $sides {
            set arrival 0.0
            if {$reference ne ""} { set arrival [get_property [get_pins $reference] arrival_${side}_$clock_edge] }
            set figure [expr {$direction eq "input" ? $arrival + $delay : $arrival - $delay}]
            foreach port $ports {
                foreach edge $edges {
                    dict set delays [list $port $direction $clock $side $edge] [list $figure $delay $reference]
                }
            }
        }
    }
    return $delays
}

proc propagate {} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
}

if {$role eq "signoff"} {
    # SIGN-OFF READING
    # The committed constraints of the mode on the routed layout, as sign-off reads them.
    set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$design.def"}]
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/${design}_$corner.spef"}]
    source scripts/read_corner.tcl
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    propagate
    set delays [port_delays $table.sdc]
    set stream [open $table w]
    puts $stream $delays
    close $stream
    puts "[dict size $delays] port delays"
    exit 0
}

# VIEW IN A PLAIN TIMER
# The view must read without the sign-off installation, which the caller hides.
if {[file exists /opt/signoff/sdc.tcl]} {
    puts "VIEWS FAIL $name: the sign-off installation is visible to the plain timer session"
    exit 1
}
set sdc $::env(SDC)
foreach library [corner_libraries $corner] { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Any error or warning while the view is read fails it, so that a name which matches nothing is caught.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set complaints [regexp -all -inline -line {^\s*(?:Error|Warning)\M.*$} $messages]
if {$failed || [llength $complaints]} {
    set text [expr {$failed ? $error : [lindex $complaints 0]}]
    puts "VIEWS FAIL $name: $sdc does not read in a plain timer ([string range [lindex [split $text \n] 0] 0 160])"
    exit 1
}
propagate
set delays [port_delays $table.view.sdc]
set stream [open $table]
set signoff [read $stream]
close $stream

# COMPARISON
# The view counts from the register that stays nearest the mean at every corner, and sign-off from the
# one nearest the mean at its own corner, so the two reference arrivals differ by the sum of their gaps to
# the mean. The view's comment gives its gap, a few ps among thousands of registers, and sign-off's lies
# under 0.2 ps, so 5 ps is allowed. A budget that counts from the clock port is off by the whole
# insertion delay.
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.005}]
set mismatches 0
set worst 0.0
set worst_key ""
proc mismatch {text} {
    incr ::mismatches
    if {$::mismatches <= 20} { puts "  mismatch: $text" }
}
dict for {key entry} $signoff {
    lassign $entry expected delay reference
    if {![dict exists $delays $key]} {
        mismatch "[join $key " "]: sign-off has [format %.4f $expected] ns ($delay from [expr {$reference eq "" ? "the clock edge" : $reference}]), the view has no delay"
        continue
    }
    lassign [dict get $delays $key] figure view_delay view_reference
    set difference [expr {$figure - $expected}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
    }
    if {abs($difference) > $tolerance} {
        mismatch [format "%s: view %.4f ns (%s from %s), sign-off %.4f ns (%s from %s)" [join $key " "] $figure $view_delay \
            [expr {$view_reference eq "" ? "the clock edge" : $view_reference}] $expected $delay \
            [expr {$reference eq "" ? "the clock edge" : $reference}]]
    }
}
dict for {key entry} $delays {
    if {![dict exists $signoff $key]} { mismatch "[join $key " "]: the view has a delay that sign-off does not" }
}
set compared [dict size $signoff]
if {!$compared} { mismatch "sign-off gives no port delay" }
set largest [format "largest difference %+.1f ps (%s)" [expr {1000 * $worst}] [join $worst_key " "]]
if {$mismatches} {
    puts [format "VIEWS FAIL %s: %d of %d port delays off sign-off's by more than %.1f ps or missing, %s" \
        $name $mismatches $compared [expr {1000 * $tolerance}] $largest]
    exit 1
}
puts [format "VIEWS PASS %s: %d port delays within %.1f ps of sign-off's, %s" $name $compared [expr {1000 * $tolerance}] $largest]
