#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/dseq}
work=$BUILD_DIR/checks/insertion_delay
spef=""
reference=""
pending_key=""
design=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        --pending-key) pending_key=$2; shift 2 ;;
        -*) echo "usage: scripts/insertion_delay.sh [--work DIR] [--spef PATTERN] [--reference FILE] [--pending-key KEY]" \
               "DESIGN.odb|DESIGN.def" >&2
            exit 2 ;;
        *) design=$1; shift ;;
    esac
done

# a miss exits 1, and a check that cannot run exits 2
cannot_run() {
    echo "insertion_delay: $1" >&2
    echo "INSERTION DELAY ERROR"
    exit 2
}

# command line of the layout tool, from the tool settings
tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

[ -n "$design" ] || cannot_run "no design given"
[ -f "$design" ] || cannot_run "missing $design"
[ -z "$reference" ] || [ -f "$reference" ] || cannot_run "missing $reference"
command=$(tool_command "layout_stage,scripts/insertion_delay.tcl") || cannot_run "no layout command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no layout command in tools/tools.mk"

rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# one session a corner, so that each corner is timed with its own views alone
failed=0
broken=0
for corner in slow typ fast; do
    # one SPEF file a corner, named by the pattern with CORNER replaced
    corner_spef=""
    if [ -n "$spef" ]; then
        corner_spef=${spef//CORNER/$corner}
        [ -f "$corner_spef" ] || cannot_run "missing $corner_spef"
    fi

    start=$(date +%s)
    INSERTION_DESIGN=$design INSERTION_CORNER=$corner INSERTION_SPEF=$corner_spef \
        timeout 900 bash -c "$command" > "$work/$corner.log" 2>&1
    status=$?
    echo "insertion_delay: $corner corner, exit $status after $(( $(date +%s) - start )) s, log $work/$corner.log"

    sed -n '/^insertion delay at /,/^insertion delay /p' "$work/$corner.log"
    if [ $status -eq 0 ] && grep -q "^insertion delay $corner: PASS$" "$work/$corner.log"; then
        continue
    fi
    if [ $status -eq 1 ] && grep -q "^insertion delay $corner: FAIL$" "$work/$corner.log"; then
        failed=1
        continue
    fi
    tail -20 "$work/$corner.log" >&2
    echo "insertion_delay: the $corner corner ended without a verdict" >&2
    broken=1
done

if [ $broken -ne 0 ]; then
    echo "INSERTION DELAY ERROR"
    exit 2
fi

# mean arrivals against an earlier release's, which the chip's tree was balanced to
if [ -n "$reference" ]; then
    python3 scripts/clock_arrival_compare.py "$reference" "$work" \
        ${pending_key:+--pending signoff/pending --pending-key "$pending_key"}
    case $? in
        0) ;;
        1) failed=1 ;;
        *) echo "INSERTION DELAY ERROR"
           exit 2 ;;
    esac
fi
if [ $failed -ne 0 ]; then
    echo "INSERTION DELAY FAIL"
    exit 1
fi
echo "INSERTION DELAY PASS"
