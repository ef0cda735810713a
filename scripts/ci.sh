#!/bin/bash
set -u
cd "$(dirname "$0")/.."

layout_threads=${THREADS:-8}
function_threads=${FUNCTION_THREADS:-4}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# every step runs, even after a failure. its output goes to the log of its lane and its verdict to the
# console, and the count closes the run.
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name" >> "$log"
    if "$@" >> "$log" 2>&1; then
        verdict=passed
    else
        verdict=FAILED
    fi
    echo "-- $name $verdict in $(( $(date +%s) - start )) s" | tee -a "$log"
    echo "$verdict $name" >> "$log.verdicts"
}

# both patched copies first, since the lanes below read them side by side
log=$logs/sources.log
step sources-1.1 make sources-1.1
step sources-1.2 make sources-1.2

# function of release 1.0 as released, with its RTL checks, and of release 1.1's patched copy
function_checks() {
    log=$logs/function.log
    step model make model-test
    step function signoff run signoff/dseq.toml --only lock,design,bench -j $function_threads \
        --out build/signoff/dseq.function
    step lanes4 make sim-lanes4
    step sum-wrap make sum-wrap
    step lanes-refused make lanes-refused
    step reset-x make reset-x
    step model-1.1 make model-test-1.1
    step function-1.1 signoff run signoff/dseq_1_1.toml --only design,bench,coverage,mutants -j $function_threads \
        --out build/signoff/dseq_1_1.function
}

# function of release 1.2's patched copy, its ports against release 1.1's, and the RTL checks on it
function_checks_1_2() {
    log=$logs/function-1.2.log
    local sources="SOURCES=build/dseq_1_2/src FINAL_DIR=build/dseq_1_2"
    step model-1.2 make model-test-1.2
    step function-1.2 signoff run signoff/dseq_1_2.toml --only design,bench,coverage,mutants -j $function_threads \
        --out build/signoff/dseq_1_2.function
    step port-trace-1.2 make port-trace-1.2
    step axi-reset-unmended-1.2 make axi-reset-unmended-1.2
    step lanes4-1.2 make sim-lanes4 $sources
    step sum-wrap-1.2 make sum-wrap $sources
    step lanes-refused-1.2 make lanes-refused $sources
    step reset-x-1.2 make reset-x $sources
}

# release 1.2's layout through routing, and the checks on it
layout_checks_1_2() {
    log=$logs/layout-1.2.log
    step flow-1.2 make route-1.2 THREADS=$layout_threads
    step early-1.2 make early-1.2 THREADS=$layout_threads
    step floorplan-1.2 make check-1.2
    step routed-1.2 make flow-check-1.2 THREADS=$layout_threads
    step arrival-1.2 make insertion-delay-1.2 THREADS=$layout_threads
    step pins-1.2 make pins-routed-1.2
    step reset-reach-1.2 make reset-reach-1.2 THREADS=$layout_threads
    step reset-spacing-1.2 make ndr-spacing-1.2
    step equivalence-1.2 make equiv-1.2 THREADS=$layout_threads
}

lanes="function function-1.2 layout-1.2"
function_checks &
function_job=$!
function_checks_1_2 &
function_1_2_job=$!
layout_checks_1_2 &
layout_1_2_job=$!

# a lane that ends abnormally counts as a failed step
broken=""
wait $function_job || broken="$broken function"
wait $function_1_2_job || broken="$broken function-1.2"
wait $layout_1_2_job || broken="$broken layout-1.2"

for lane in sources $lanes; do
    echo
    echo "==== $lane"
    cat "$logs/$lane.log"
done
echo

passed=$(cat "$logs"/*.verdicts | grep -c '^passed ')
failed=$(cat "$logs"/*.verdicts | grep -c '^FAILED ')
failures=$(cat "$logs"/*.verdicts | sed -n 's/^FAILED //p' | tr '\n' ' ')
for lane in $broken; do
    failed=$((failed + 1))
    failures="$failures$lane(lane) "
done
[ -n "$failures" ] && echo "failed steps: $failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
