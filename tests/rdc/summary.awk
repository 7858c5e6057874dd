# One result line over the seed logs: every log needs its figures and a PASS line.
FNR == 1 {
    logs++
    name[logs] = FILENAME
}

/^RDC FIGURES / {
    figures[logs] = 1
    for (field = 3; field <= NF; field++) {
        split($field, pair, "=")
        total[pair[1]] += pair[2]
    }
}

/^RDC PASS:/ {
    passed[logs] = 1
}

/^RDC FAIL:/ {
    if (first_fail == "") first_fail = $0
}

/^ERROR/ {
    if (first_error == "") first_error = FILENAME ": " $0
}

END {
    for (log_index = 1; log_index <= logs; log_index++)
        if (!figures[log_index] || !passed[log_index]) failed = failed " " name[log_index]
    if (logs == 0) {
        print "RDC FAIL: no seed log"
        exit 1
    }
    if (failed != "") {
        printf "RDC FAIL: %d of %d seeds, %d errors; %d of %d QUEUE reads across a core reset not 0; %d of %d toggles moved by a reset taken early; %d core and %d ring crossings inside a cycle made %d and %d register bits unknown\n", \
            split(failed, names, " "), logs, total["errors"], total["queue_misses"], total["queue_reads"], total["early_takes"], total["reset_toggles"], \
            total["core_crossings"], total["ring_crossings"], total["core_bits"], total["ring_bits"]
        print "failed:" failed
        if (first_error != "") print "first error in " first_error
        exit 1
    }
    printf "RDC PASS: %d seeds; %d ring resets around a core write (%d landed whole, %d dropped whole, %d late strobes); ", \
        logs, total["ring_trials"], total["landed"], total["dropped"], total["late_strobes"]
    printf "%d core resets around a response (writes %d done, %d retry; reads %d snapshot, %d reset value); ", \
        total["core_trials"], total["write_done"], total["write_retry"], total["read_snapshot"], total["read_reset"]
    printf "%d core resets across QUEUE reads (%d reads all 0, byte 1 on edges 1 to 5: %d %d %d %d %d); ", \
        total["queue_trials"], total["queue_reads"], total["queue_edge1"], total["queue_edge2"], total["queue_edge3"], total["queue_edge4"], total["queue_edge5"]
    printf "%d toggles moved by a reset, none taken early; %d first-stage loads held one edge; ", total["reset_toggles"], total["late_entries"]
    printf "%d core and %d ring crossings inside a cycle\n", total["core_crossings"], total["ring_crossings"]
}
