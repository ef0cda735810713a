#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/dseq}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=""
def=""
views=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --def) def=$2; shift 2 ;;
        -*) echo "usage: scripts/views_read_back.sh [--work DIR] --def LAYOUT.def VIEWS_DIR" >&2
            exit 2 ;;
        *) views=$1; shift ;;
    esac
done

# a view that reads back wrong exits 1, and a read-back that cannot run exits 2
cannot_run() {
    echo "views_read_back: $1" >&2
    echo "VIEWS READ BACK ERROR"
    exit 2
}

[ -n "$views" ] || cannot_run "no views folder given"
[ -n "$def" ] && [ -f "$def" ] || cannot_run "missing layout DEF '$def'"
for view in dseq.gds dseq.lef dseq.v dseq_physical.v dseq_slow.spef dseq_fast.spef dseq_func.sdc dseq_shift.sdc \
        dseq_slow.lib dseq_fast.lib; do
    [ -f "$views/$view" ] || cannot_run "missing $views/$view"
done
work=${work:-$views/read_back}
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

corner_libs() {
    echo "source flow/settings.tcl; puts \$${1}_libs" | tclsh
}
slow_libs=$(corner_libs slow) || cannot_run "no slow libraries in flow/settings.tcl"
fast_libs=$(corner_libs fast) || cannot_run "no fast libraries in flow/settings.tcl"
instances=$(grep -m 1 -o '^COMPONENTS [0-9]*' "$def" | cut -d ' ' -f 2)
[ -n "$instances" ] || cannot_run "no COMPONENTS in $def"
export READ_BACK_VIEWS=$views READ_BACK_WORK=$work READ_BACK_DEF=$def READ_BACK_INSTANCES=$instances

# messages that a correct view still gives, each with its reason
# the reset ports have no input delay, and set_max_delay bounds their paths to the first stages of the
# clocked synchronizers and, with the synchronizers bypassed in shift mode, to the AXI slave's live flop.
# STA lists those as unconstrained endpoints.
allowed_endpoints='^  (u_rst_(core|axi)_(clocked|to_core|to_axi)\.stages\[0\]|u_axi\.live)\$_DFF_P_/D$'
# the window SRAMs keep 48-bit sample pairs in 64-bit words, so read data bits 48 to 63 drive no load and
# have no wire for the SPEF to annotate
allowed_unannotated='^ u_core\.u_win_mem_[0-3]\.u_macro/A_DOUT\[(4[89]|5[0-9]|6[0-3])\]$'

failed=0
read_back() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    timeout 1200 "$@" > "$work/$name.log" 2>&1
    local status=$?
    echo "views_read_back: $name, exit $status after $(( $(date +%s) - start )) s, log $work/$name.log"
    grep '^read back: \|^worst slack\|^tns' "$work/$name.log" | sed 's/^/  /'
    if [ $status -ne 0 ]; then
        tail -5 "$work/$name.log" | sed 's/^/  /'
        [ $status -eq 124 ] && cannot_run "$name ran past 20 minutes"
        failed=1
        return
    fi
    local messages
    messages=$(grep -n -i -E 'warning|error' "$work/$name.log" \
        | grep -v -E '^[0-9]+:Warning: There are [0-9]+ unconstrained endpoints\.$')
    if [ -n "$messages" ]; then
        echo "$messages" | head -10 | sed 's/^/  /'
        failed=1
    fi
    local endpoints
    endpoints=$(sed -n '/unconstrained endpoints\.$/,/^[^ ]/p' "$work/$name.log" | grep '^  ' \
        | grep -v -E "$allowed_endpoints")
    if [ -n "$endpoints" ]; then
        echo "  unconstrained endpoints beyond the reset synchronizers:"
        echo "$endpoints" | head -10 | sed 's/^/  /'
        failed=1
    fi
    local drivers
    drivers=$(sed -n '/^Found [0-9]* unannotated drivers\.$/,/^Found /p' "$work/$name.log" | grep '^ ' \
        | grep -v -E "$allowed_unannotated")
    if [ -n "$drivers" ] || grep -q -E '^Found [1-9][0-9]* partially unannotated drivers' "$work/$name.log"; then
        echo "  drivers without parasitics beyond the unused SRAM read data:"
        echo "$drivers" | head -10 | sed 's/^/  /'
        failed=1
    fi
    if grep -q '^No paths found' "$work/$name.log"; then
        echo "  a report found no path"
        failed=1
    fi
}

# LEF against the layout, and the netlist with supplies
read_back lef openroad -no_init -no_splash -exit scripts/read_back_lef.tcl
read_back physical openroad -no_init -no_splash -exit scripts/read_back_physical.tcl

# netlist, parasitics and constraints, one corner and mode a session
READ_BACK_LIBS=$slow_libs READ_BACK_CORNER=slow READ_BACK_MODE=func \
    read_back timing_slow_func sta -no_init -no_splash -exit scripts/read_back_timing.tcl
READ_BACK_LIBS=$fast_libs READ_BACK_CORNER=fast READ_BACK_MODE=shift \
    read_back timing_fast_shift sta -no_init -no_splash -exit scripts/read_back_timing.tcl

# timing models
for corner in slow fast; do
    READ_BACK_CORNER=$corner read_back model_$corner sta -no_init -no_splash -exit scripts/read_back_model.tcl
done

read_back gds python3 scripts/read_back_gds.py "$views/dseq.gds" "$views/dseq.lef"

if [ $failed -ne 0 ]; then
    echo "VIEWS READ BACK FAIL"
    exit 1
fi
echo "VIEWS READ BACK PASS"
