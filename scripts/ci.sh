#!/bin/bash
# Runs every check of the README's test command and counts them, so that one failure fails the run.
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "build/ci/$name.log"
    fi
    grep -h -E '^(SIGNOFF|SCAN|XPROP|RDC|EQUIVALENCE|SELFCHECK|CASES|FLOORPLAN|GRID|ROUTE|CLOCKS?|SLEW|SWITCHOVER|PROOFS?)\b|PASS|FAIL' "build/ci/$name.log" | tail -n 12 | sed 's/^/    /'
}

# FUNCTION
step model make model-check
step unit make unit
step rdc make rdc
step function make signoff-function
step switchover make switchover
step proofs make proofs

# LAYOUT
step place make place timing picture
step floorplan make check-floorplan
step grid make check-grid
step early make early

# ROUTING
step route make route routed-picture
step route-check make check-route
step capture make check-capture

# NETLIST
step scan make scan-sim
step xprop make xprop
step equivalence make equiv

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
