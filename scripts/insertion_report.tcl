lassign $argv build_dir run commit output
set design cuprite_siso
set modes {func_a func_b scan_shift}
set judged_modes {func_a func_b}
set corners {slow typ fast}
set corner_names {slow "slow, 1.08 V, 125 C, maximum RC" typ "typical, 1.20 V, 25 C" fast "fast, 1.32 V, -40 C, minimum RC"}
set insertion_cap 3.0
set mode_cap 0.2
set skew_target 0.6
set worst_count 3

proc fail {text} {
    puts "INSERTION-REPORT FAIL: $text"
    exit 1
}
if {[llength $argv] != 4 || $run eq "" || $commit eq ""} { fail "usage: insertion_report.tcl BUILD_DIR RUN COMMIT OUTPUT" }

# LATENCY TABLES
# A table must be newer than the layout and the parasitics that it was measured on.
set def $build_dir/$design.def
if {![file exists $def]} { fail "no layout $def" }
foreach mode $modes {
    foreach corner $corners {
        set path $build_dir/reports/clocks/${mode}_$corner.latency
        set spef $build_dir/${design}_$corner.spef
        if {![file exists $path]} { fail "no latency table $path, run make check-clocks" }
        if {![file exists $spef]} { fail "no parasitics $spef" }
        foreach source [list $def $spef] {
            if {[file mtime $path] < [file mtime $source]} { fail "$path is older than $source, run make check-clocks" }
        }
        set stream [open $path]
        set number 0
        while {[gets $stream line] >= 0} {
            incr number
            set fields [split $line \t]
            lassign $fields clock kind pin early late latency
            if {[llength $fields] != 6 || $kind ni {register sram}
                || ![string is double -strict $early] || ![string is double -strict $late] || ![string is double -strict $latency]} {
                fail "$path line $number unparsed: $line"
            }
            lappend latencies($mode,$corner,$clock,$kind) $latency
            dict set clocks $mode,$corner $clock 1
            if {$clock eq "clk_core"} { set core($mode,$corner,$pin) $latency }
        }
        close $stream
        if {![dict exists $clocks $mode,$corner clk_core]} { fail "$path has no clk_core pin" }
    }
}

# STATISTICS
proc statistics {values} {
    set values [lsort -real $values]
    list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}
proc ns {value} { format %.3f $value }

# A clock is listed with the core clock first, then by name.
proc clock_order {names} {
    set others [lsort [lsearch -all -inline -not -exact $names clk_core]]
    expr {"clk_core" in $names ? [linsert $others 0 clk_core] : $others}
}

set failures {}
set largest {-1 "" ""}
set register_rows {}
set sram_rows {}
set skew_rows {}
set skew_misses {}
foreach mode $modes {
    set judged [expr {$mode in $judged_modes}]
    foreach corner $corners {
        set core_all {}
        foreach clock [clock_order [dict keys [dict get $clocks $mode,$corner]]] {
            foreach kind {register sram} {
                if {![info exists latencies($mode,$corner,$clock,$kind)]} continue
                set values $latencies($mode,$corner,$clock,$kind)
                lassign [statistics $values] least mean most
                if {$clock eq "clk_core"} { lappend core_all {*}$values }
                if {$judged} {
                    set result [expr {$most <= $insertion_cap ? "PASS" : "FAIL"}]
                    if {$result eq "FAIL"} { lappend failures "$clock $kind insertion [ns $most] ns in $mode $corner" }
                    if {$most > [lindex $largest 0]} { set largest [list $most $mode $corner] }
                } else {
                    set result "information"
                }
                set row [list $mode $corner $clock [llength $values] [ns $least] [ns $mean] [ns $most] $result]
                if {$kind eq "register"} { lappend register_rows $row } else { lappend sram_rows [lreplace $row 2 2] }
            }
        }
        lassign [statistics $core_all] least mean most
        lappend skew_rows [list $mode $corner [llength $core_all] [ns $least] [ns $mean] [ns $most] [ns [expr {$most - $least}]]]
        if {$most - $least > $skew_target} { lappend skew_misses "$mode $corner" }
    }
}

# MODES A AND B
# Both modes share the tree below the glitch-free mux, so every clk_core pin is compared with itself.
set mode_rows {}
set worst_rows {}
set largest_difference 0.0
foreach corner $corners {
    set differences {}
    set pins {}
    foreach key [array names core func_b,$corner,*] {
        set pin [lindex [split $key ,] 2]
        if {![info exists core(func_a,$corner,$pin)]} { fail "$pin has a func_b latency at $corner but no func_a one" }
        set difference [expr {$core($key) - $core(func_a,$corner,$pin)}]
        lappend differences $difference
        lappend pins [list $pin $core(func_a,$corner,$pin) $core($key) $difference]
    }
    foreach key [array names core func_a,$corner,*] {
        set pin [lindex [split $key ,] 2]
        if {![info exists core(func_b,$corner,$pin)]} { fail "$pin has a func_a latency at $corner but no func_b one" }
    }
    lassign [statistics $differences] least mean most
    set worst [expr {max(abs($least), abs($most))}]
    set largest_difference [expr {max($largest_difference, $worst)}]
    set result [expr {$worst <= $mode_cap ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { lappend failures "func_b - func_a reaches [ns $worst] ns at $corner" }
    lappend mode_rows [list $corner [llength $differences] [ns $least] [ns $mean] [ns $most] $result]
    set ranked [lsort -decreasing -real -command {apply {{a b} { expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])} }}} [lsort -index 0 $pins]]
    foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
        lassign $entry pin mode_a mode_b difference
        lappend worst_rows [list $corner "``$pin``" [ns $mode_a] [ns $mode_b] [ns $difference]]
    }
}

# REPORT
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line ""
    join $lines \n
}

proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule ""
    join $lines \n
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set text [list \
    ".. generated by scripts/insertion_report.tcl from the latency tables of make check-clocks; do not edit" "" \
    "Insertion delay per mode" \
    "========================" "" \
    [paragraph "These figures come from the routed layout of run $run (commit $commit) with the extracted\
        parasitics of each corner. The specification allows at most $insertion_cap ns of insertion delay to every\
        register and SRAM clock pin in func_a and func_b at every corner, and the two modes must agree within\
        $mode_cap ns. scan_shift is listed for information. All times are in ns."] \
    [paragraph "Result: $verdict. The largest insertion delay in a functional mode is [ns [lindex $largest 0]] ns\
        ([lindex $largest 1], [lindex $largest 2]), and func_b differs from func_a by at most\
        [ns $largest_difference] ns at any core clock pin."]]
if {[llength $failures]} { lappend text [paragraph "Missed: [join $failures {, }]."] }

lappend text "Registers" "---------" "" \
    [paragraph "Each clock tree is listed apart. clk_a and clk_b (clk_scan_a and clk_scan_b in scan_shift)\
        clock only the enable chains of the glitch-free mux and the core reset synchronizers of their side."] \
    [table {Mode Corner Clock Pins Min Mean Max Result} $register_rows]
lappend text "SRAMs" "-----" "" "The 12 SRAM clock pins are all on clk_core." "" \
    [table {Mode Corner Pins Min Mean Max Result} $sram_rows]
lappend text "Modes A and B" "-------------" "" \
    [paragraph "The difference is func_b less func_a at each clk_core pin, registers and SRAMs together."] \
    [table {Corner Pins Min Mean Max Result} $mode_rows] \
    "The pins with the largest difference at each corner:" "" \
    [table {Corner Pin func_a func_b Difference} $worst_rows]
lappend text "How the figures are taken" "-------------------------" "" \
    [paragraph "The latency of a clock pin is the mean of its early and its late arrival, so the 5% derates\
        of the timing run cancel. A register clocked on a falling edge counts from half a period, because\
        every register and SRAM of the kit samples on the rising edge at its own pin. Each corner reads its\
        own parasitics (the slow one with maximum RC, the fast one with minimum RC)."] \
    [paragraph "Sign-off's clock_latency_ns is a mean clock arrival and its clock_skew_ns a spread of\
        arrivals, both from its own extraction. They compare with the mean and the skew of the core clock\
        below, taken over every clk_core pin, registers and SRAMs together. make check-clocks judges that\
        skew against the specification's $skew_target ns."]
if {[llength $skew_misses]} {
    lappend text [paragraph "The skew is over $skew_target ns in [join $skew_misses {, }]."]
}
lappend text [table {Mode Corner Pins Min Mean Max Skew} $skew_rows]

set stream [open $output.new w]
puts -nonewline $stream [string trimright [join $text \n]]\n
close $stream
file rename -force $output.new $output

if {[llength $failures]} { fail "[join $failures {, }]; see $output" }
puts "INSERTION-REPORT PASS: largest [ns [lindex $largest 0]] ns ([lindex $largest 1] [lindex $largest 2]),\
    func_b - func_a within [ns $largest_difference] ns; $output written"
