#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# DSEQ_SOURCES names another folder of sources (rtl, tb, tests), such as a later release's patched copy
src=${DSEQ_SOURCES:+$DSEQ_SOURCES/}

work=${BUILD_DIR:-build/dseq}/checks/lanes_refused
values="6 5 9"
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --values) values=$2; shift 2 ;;
        *) echo "usage: scripts/lanes_refused.sh [--work DIR] [--values \"N ...\"]" >&2; exit 2 ;;
    esac
done

# a value that elaborates or stops for another reason exits 1, and a check that cannot run exits 2
cannot_run() {
    echo "lanes_refused: $1" >&2
    echo "LANES REFUSED ERROR"
    exit 2
}

tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

# the stop that the RTL places for an illegal LANES
stop_name=dseq_lanes_must_be_4_or_8

pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v ${src}rtl/dseq.v; do
    [ -f "$file" ] || cannot_run "missing $file"
done
[ -n "$values" ] || cannot_run "no LANES values"

rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

{
    echo "+define+FUNCTIONAL"
    ls ${src}rtl/*.v
    echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
} > "$work/files.f"

error_mark=$(tool_command "elaboration_error") || cannot_run "no elaboration error marker in tools/tools.mk"
[ -n "$error_mark" ] || cannot_run "no elaboration error marker in tools/tools.mk"

elaborate() {
    local command
    command=$(tool_command "elaborate,$work/files.f,dseq,LANES=$1") || cannot_run "no elaboration command in tools/tools.mk"
    [ -n "$command" ] || cannot_run "no elaboration command in tools/tools.mk"
    command -v "${command%% *}" > /dev/null || cannot_run "simulator ${command%% *} not found"
    timeout 120 bash -c "$command" > "$work/lanes$1.log" 2>&1
}

# the release value must elaborate, or a refusal would prove nothing
elaborate 8
status=$?
if [ $status -ne 0 ]; then
    tail -20 "$work/lanes8.log" >&2
    cannot_run "dseq does not elaborate at LANES = 8 (exit $status)"
fi

failed=0
for lanes in $values; do
    elaborate "$lanes"
    status=$?
    log=$work/lanes$lanes.log
    errors=$(grep -c -F -- "$error_mark" "$log")
    others=$(grep -F -- "$error_mark" "$log" | grep -c -v -F "$stop_name")
    if [ $status -eq 124 ]; then
        echo "LANES = $lanes: elaboration timed out"
        failed=1
    elif [ $status -eq 0 ]; then
        echo "LANES = $lanes: elaborated, not refused"
        failed=1
    elif [ "$errors" -eq 0 ] || [ "$others" -ne 0 ]; then
        echo "LANES = $lanes: stopped (exit $status) with $others errors other than $stop_name"
        grep -F -- "$error_mark" "$log" | grep -v -F "$stop_name" | head -5
        failed=1
    else
        echo "LANES = $lanes: refused, $errors stops at $stop_name"
        grep -F -- "$error_mark" "$log" | head -2
    fi
done

if [ $failed -ne 0 ]; then
    echo "LANES REFUSED FAIL"
    exit 1
fi
echo "LANES REFUSED PASS"
