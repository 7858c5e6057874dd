source scripts/read_layout.tcl
set insertion_cap [limit INSERTION_CAP 3.0]
set skew_cap [limit SKEW_CAP 0.6]
set mode_cap [limit MODE_CAP 0.2]

# The targets hold in the functional modes. Other modes are measured for information only.
proc measure {name passed text} {
    if {$::mode in {func_a func_b}} {
        judge $name $passed $text
    } else {
        puts [format "%-10s %-6s %-5s %s  %s" $name $::mode $::corner INFO $text]
    }
}

# LATENCIES
# A latency is taken midway between the early and the late arrival, as sign-off takes the mean clock
# arrival, so the OCV derates cancel. Every register and SRAM of the kit samples on a rising edge at its pin,
# so a register on a clock's falling edge counts from half a period.
set table [open $result_dir/${mode}_$corner.latency w]
set clocks {}
foreach clock [all_clocks] {
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] { set falling([get_full_name $pin]) 1 }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    # A generated clock is reported under its own name, not under the pad clock that it comes from.
    set chosen ""
    foreach clock [get_property $pin clocks] {
        if {$chosen eq "" || [get_property $clock is_generated]} { set chosen $clock }
    }
    if {$chosen eq ""} continue
    set name [get_name $chosen]
    set offset [expr {[info exists falling([get_full_name $pin])] ? [get_property $chosen period] / 2 : 0.0}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        judge arrival 0 "no arrival of $name at [get_full_name $pin]"
        continue
    }
    set kind [expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    set latency [expr {($early + $late) / 2 - $offset}]
    dict lappend clocks $name [list $kind $latency [get_full_name $pin]]
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $kind [get_full_name $pin] [expr {$early - $offset}] [expr {$late - $offset}] $latency]
}
close $table
set count [tcl::mathop::+ 0 {*}[lmap {name sinks} $clocks { llength $sinks }]]
judge latency [dict exists $clocks clk_core] "$count clock pins in $result_dir/${mode}_$corner.latency, clk_core among them"

# INSERTION DELAY AND SKEW
proc statistics {values} {
    set values [lsort -real $values]
    list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}
dict for {name sinks} $clocks {
    set all {}
    foreach kind {register sram} {
        set values [lmap sink $sinks { if {[lindex $sink 0] ne $kind} continue; lindex $sink 1 }]
        if {![llength $values]} continue
        lassign [statistics $values] least mean most
        measure insertion [expr {$most <= $insertion_cap}] [format "%-8s %-8s %5d pins  min %.3f  mean %.3f  max %.3f ns  (cap %.2f)" \
            $name $kind [llength $values] $least $mean $most $insertion_cap]
        lappend all {*}$values
    }
    lassign [statistics $all] least mean most
    measure skew [expr {$most - $least <= $skew_cap}] [format "%-8s %.3f ns  (cap %.2f)" $name [expr {$most - $least}] $skew_cap]
}

# MODES A AND B
# Both modes share the tree below the glitch-free mux, so they are compared pin by pin on clk_core.
if {$mode eq "func_b"} {
    set other $result_dir/func_a_$corner.latency
    if {![file exists $other]} {
        judge modes 0 "no func_a latencies at $corner ($other)"
    } else {
        set stream [open $other]
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] name kind pin early late latency
            if {$name eq "clk_core"} { set mode_a($pin) $latency }
        }
        close $stream
        set differences {}
        foreach sink [dict get $clocks clk_core] {
            lassign $sink kind latency pin
            if {![info exists mode_a($pin)]} {
                judge modes 0 "$pin has no func_a latency"
                continue
            }
            lappend differences [expr {$latency - $mode_a($pin)}]
        }
        if {[llength $differences]} {
            lassign [statistics $differences] least mean most
            set worst [expr {max(abs($least), abs($most))}]
            judge modes [expr {$worst <= $mode_cap}] [format "clk_core %5d pins  func_b - func_a  min %.3f  mean %.3f  max %.3f ns  (cap %.2f)" \
                [llength $differences] $least $mean $most $mode_cap]
        } else {
            judge modes 0 "no pin to compare"
        }
    }
}

if {$failures} { exit 1 }
