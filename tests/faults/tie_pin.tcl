lassign $argv netlist pin value prefix
if {[llength $argv] != 4 || $value ni {0 1}} {
    puts stderr "usage: tie_pin.tcl NETLIST PIN 0|1 INSTANCE_PREFIX"
    exit 1
}

set input [open $netlist]
set output [open $netlist.new w]
set current ""
set tied {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name]} {
        set current [string map {\\ ""} $name]
    }
    if {[string match $prefix* $current] && [regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\(1'b$value\)" line]} {
        lappend tied $current
    }
    if {[regexp {\);\s*$} $line]} { set current "" }
    puts $output $line
}
close $input
close $output

if {![llength $tied]} {
    file delete $netlist.new
    puts stderr "$netlist: no pin $pin on a cell named $prefix*"
    exit 1
}
file rename -force $netlist.new $netlist
puts "$netlist: $pin tied to $value on [join $tied {, }]"
