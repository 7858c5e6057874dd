# One line for each scene: worst and total slack for setup and hold.
proc timing_summary {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s %s setup %.3f (%.3f) hold %.3f (%.3f)" $label $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
            [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
    }
}
