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
        printf "RDC FAIL: %d of %d seeds, %d errors; %d core and %d ring crossings inside a cycle made %d and %d register bits unknown\n", \
            split(failed, names, " "), logs, total["errors"], total["core_crossings"], total["ring_crossings"], total["core_bits"], total["ring_bits"]
        print "failed:" failed
        if (first_error != "") print "first error in " first_error
        exit 1
    }
    printf "RDC PASS: %d seeds; %d ring resets around a core write (%d landed whole, %d dropped whole, %d late strobes); ", \
        logs, total["ring_trials"], total["landed"], total["dropped"], total["late_strobes"]
    printf "%d core resets around a response (writes %d done, %d retry; reads %d snapshot, %d reset value); ", \
        total["core_trials"], total["write_done"], total["write_retry"], total["read_snapshot"], total["read_reset"]
    printf "%d core and %d ring crossings inside a cycle\n", total["core_crossings"], total["ring_crossings"]
}
