lassign $argv source_file port output_file

set channel [open $source_file r]
set text [read $channel]
close $channel

# The port leaves the module's header and its declaration becomes a wire, so the cells that
# drove it stay in the netlist and every other net keeps its name.
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set removed [regsub [string map [list PORT $port] {\mPORT\s*,\s*}] $header {} header]
if {!$removed} {
    set removed [regsub [string map [list PORT $port] {,\s*PORT(\s*\))}] $header {\1} header]
}
set body [string range $text [expr {$header_end + 1}] end]
set declared [regsub [string map [list PORT $port] {\moutput(\s+\[\d+:\d+\])?\s+PORT\s*;}] $body "wire\\1 $port;" body]
if {!$removed || $declared != 1} {
    puts stderr "$source_file: output $port not found in the module header and declarations"
    exit 1
}

set channel [open $output_file w]
puts -nonewline $channel $header$body
close $channel
