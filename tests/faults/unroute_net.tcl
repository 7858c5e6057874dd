lassign $argv def net
if {[llength $argv] != 2} {
    puts stderr "usage: unroute_net.tcl DEF NET"
    exit 1
}

set input [open $def]
set output [open $def.new w]
set section ""
set inside 0
set removed 0
while {[gets $input line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> word]} { set section $word }
    if {$section eq "NETS" && [regexp {^\s*- (\S+) } $line -> name]} {
        set inside [expr {[string map {\\ ""} $name] eq $net}]
    }
    if {$inside && [regexp {^\s*\+ ROUTED } $line]} {
        # Drop the wiring up to the end of the net and close the net where it started.
        while {![regexp {;\s*$} $line] && [gets $input line] >= 0} {}
        puts $output "      ;"
        set inside 0
        incr removed
        continue
    }
    puts $output $line
}
close $input
close $output

if {$removed != 1} {
    file delete $def.new
    puts stderr "$def: no routed net $net"
    exit 1
}
file rename -force $def.new $def
puts "$def: routing of $net removed"
