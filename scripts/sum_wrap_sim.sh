#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# DSEQ_SOURCES names another folder of sources (rtl, tb, tests), such as a later release's patched copy
src=${DSEQ_SOURCES:+$DSEQ_SOURCES/}

work=${BUILD_DIR:-build/dseq}/checks/sum_wrap
patch_file=""
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --rtl-patch) patch_file=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "usage: scripts/sum_wrap_sim.sh [--work DIR] [--rtl-patch PATCH] [--seed N]" >&2; exit 2 ;;
    esac
done

# a miss exits 1, and a run that cannot start or gives no verdict exits 2
cannot_run() {
    echo "sum_wrap_sim: $1" >&2
    echo "SUM WRAP ERROR"
    exit 2
}

tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

cell_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
units="dseq_clock_gate.v dseq_complex_mult.v dseq_lane.v dseq_tile.v dseq_combiner.v"
for file in $units; do
    [ -f "${src}rtl/$file" ] || cannot_run "missing ${src}rtl/$file"
done
[ -f ${src}tests/sum_wrap_tb.sv ] || cannot_run "missing ${src}tests/sum_wrap_tb.sv"

rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# rtl, or a patched copy of it
rtl=${src}rtl
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || cannot_run "missing $patch_file"
    rtl=$work/rtl
    cp -r "${src}rtl" "$rtl" || cannot_run "cannot copy rtl"
    patch -s -p1 -d "$rtl/.." < "$patch_file" || cannot_run "$patch_file does not apply"
fi

# the units from the lane products to the combined sum, with the tap memories in the bench
{
    echo "+define+FUNCTIONAL"
    # a release whose stages have clock gates takes their enables and test pin as ports, held open here
    if grep -q 'error_load' "$rtl/dseq_tile.v"; then
        echo "+define+DSEQ_STAGE_GATES"
    fi
    for file in $units; do
        echo "$rtl/$file"
    done
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "${src}tests/sum_wrap_tb.sv"
} > "$work/files.f"

failed=0
for lanes in 8 4; do
    command=$(tool_command "simulate,$work/files.f,sum_wrap_tb,$seed,LANES=$lanes") \
        || cannot_run "no simulation command in tools/tools.mk"
    [ -n "$command" ] || cannot_run "no simulation command in tools/tools.mk"
    command -v "${command%% *}" > /dev/null || cannot_run "simulator ${command%% *} not found"

    log=$work/lanes$lanes.log
    timeout 120 bash -c "$command" > "$log" 2>&1
    status=$?
    grep -E "^(latency|products|sums|miss):" "$log"
    if [ $status -eq 0 ] && grep -q "^SUM WRAP PASS (LANES = $lanes)" "$log" && ! grep -q "SUM WRAP FAIL" "$log"; then
        grep "^SUM WRAP PASS" "$log"
        continue
    fi
    if grep -q "SUM WRAP FAIL" "$log"; then
        grep "^SUM WRAP FAIL" "$log" | head -1
        failed=1
        continue
    fi
    tail -20 "$log" >&2
    cannot_run "simulation at LANES = $lanes ended without a verdict (exit $status), log $log"
done

if [ $failed -ne 0 ]; then
    echo "SUM WRAP FAIL"
    exit 1
fi
echo "SUM WRAP PASS"
