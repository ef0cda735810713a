#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=""

# every step runs, even after a failure, and the count closes the log
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "-- $name FAILED in $(( $(date +%s) - start )) s"
    fi
}

# function: release 1.0's sources as released, and release 1.1's patched copy of them
step model make model-test
step function signoff run signoff/dseq.toml --only lock,design,bench -j $threads --out build/signoff/dseq.function
step sources-1.1 make sources-1.1
step model-1.1 make model-test-1.1
step function-1.1 signoff run signoff/dseq_1_1.toml --only design,bench,coverage,mutants -j $threads \
    --out build/signoff/dseq_1_1.function
step lanes4 make sim-lanes4
step sum-wrap make sum-wrap
step lanes-refused make lanes-refused
step reset-x make reset-x

# layout through detailed routing, and the checks on it
step flow make route THREADS=$threads
step early make early THREADS=$threads
step floorplan make check
step routed make flow-check
step reset-spacing make ndr-spacing
step equivalence make equiv THREADS=$threads

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
