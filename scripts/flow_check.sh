#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/dseq}
work=$BUILD_DIR/checks/flow
pending=signoff/pending
design=$BUILD_DIR/12_fill.odb
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --pending) pending=$2; shift 2 ;;
        -*) echo "usage: scripts/flow_check.sh [--work DIR] [--pending FILE] [DESIGN.odb|DESIGN.def]" >&2
            exit 2 ;;
        *) design=$1; shift ;;
    esac
done

# a miss that signoff/pending does not list exits 1, and a check that cannot run exits 2
cannot_run() {
    echo "flow_check: $1" >&2
    echo "FLOW CHECK ERROR"
    exit 2
}

tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

[ -f "$design" ] || cannot_run "missing $design"
command=$(tool_command "layout_stage,scripts/flow_check.tcl") || cannot_run "no layout command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no layout command in tools/tools.mk"
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

start=$(date +%s)
FLOW_CHECK_DESIGN=$design FLOW_CHECK_WORK=$work timeout 1800 bash -c "$command" > "$work/check.log" 2>&1
status=$?
echo "flow_check: $design, exit $status after $(( $(date +%s) - start )) s, log $work/check.log"
results=$(grep '^flow-check ' "$work/check.log")
if [ $status -ne 0 ] || [ $(echo "$results" | grep -c .) -ne 8 ]; then
    tail -20 "$work/check.log" >&2
    cannot_run "the check ended without all its results"
fi

# pending rows are 'KEY  reason', and a flow miss is listed under flow_KEY, a key without a colon
listed() {
    [ -f "$pending" ] && grep -q "^flow_$1[[:space:]]" "$pending"
}

failed=0
while read -r tag key count detail; do
    if [ "$count" -eq 0 ]; then
        verdict=pass
    elif listed "$key"; then
        verdict=pending
    else
        verdict=FAIL
        failed=1
    fi
    printf "%-14s %-8s %6s  %s\n" "$key" "$verdict" "$count" "$detail"
done <<< "$results"

if [ $failed -ne 0 ]; then
    echo "FLOW CHECK FAIL"
    exit 1
fi
echo "FLOW CHECK PASS"
