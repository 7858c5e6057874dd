lassign $argv def instance shift
if {[llength $argv] != 3 || ![string is double -strict $shift]} {
    puts stderr "usage: move_macro.tcl DEF INSTANCE SHIFT_UM"
    exit 1
}

set input [open $def]
set output [open $def.new w]
set units ""
set moved 0
while {[gets $input line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^(\s*- )(\S+)( \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$} $line -> lead name master x rest]
        && [string map {\\ ""} $name] eq $instance && $units ne ""} {
        set line "$lead$name$master[expr {$x + round($shift * $units)}]$rest"
        incr moved
    }
    puts $output $line
}
close $input
close $output

if {$moved != 1} {
    file delete $def.new
    puts stderr "$def: no placed instance $instance"
    exit 1
}
file rename -force $def.new $def
puts "$def: $instance moved by $shift um"
