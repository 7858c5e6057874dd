# One line for each scene: worst and total slack for setup and hold. A hold-only scene has no setup slack.
proc timing_summary {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [sta::worst_slack -max -scene $name]
        if {$setup > 1e29} { set setup none } else { set setup [format %.3f $setup] }
        puts [format "%s %s setup %s (%.3f) hold %.3f (%.3f)" $label $name \
            $setup [sta::total_negative_slack -max -scene $name] \
            [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
    }
}
