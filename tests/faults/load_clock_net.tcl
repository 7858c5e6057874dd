lassign $argv spef instance pin added
if {[llength $argv] != 4 || ![string is double -strict $added]} {
    puts stderr "usage: load_clock_net.tcl SPEF INSTANCE PIN CAPACITANCE_PF"
    exit 1
}

set input [open $spef]
set output [open $spef.new w]
set index ""
set found 0
set block {}
while {[gets $input line] >= 0} {
    # NAME MAP
    if {$index eq "" && [regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        if {[string map {\\ ""} $name] eq $instance} { set index $number }
        puts $output $line
        continue
    }

    # NETS
    if {[string match {\*D_NET *} $line]} {
        set block [list $line]
        continue
    }
    if {![llength $block]} {
        puts $output $line
        continue
    }
    lappend block $line
    if {$line ne "*END"} continue
    set node "*$index:$pin"
    if {$index ne "" && [lsearch -regexp $block "^\\*I \\$node \[IO\] "] >= 0} {
        set block [lmap entry $block {
            if {[regexp {^(\*D_NET \S+) (\S+)$} $entry -> head total]} {
                set entry "$head [expr {$total + $added}]"
            } elseif {[regexp "^(\\d+) (\\$node) (\\S+)\$" $entry -> count name value]} {
                set entry "$count $name [expr {$value + $added}]"
                incr found
            }
            set entry
        }]
    }
    puts $output [join $block \n]
    set block {}
}
close $input
close $output

if {$index eq "" || $found != 1} {
    file delete $spef.new
    puts stderr "$spef: no net on $instance/$pin"
    exit 1
}
file rename -force $spef.new $spef
puts "$spef: $added pF added at $instance/$pin"
