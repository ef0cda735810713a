#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work=build/dseq_1_2/checks/port_trace
reference=build/dseq_1_1/src
design=build/dseq_1_2/src
description=design_1_2.json
patch_file=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --runs-from) description=$2; shift 2 ;;
        --rtl-patch) patch_file=$2; shift 2 ;;
        *) echo "usage: scripts/port_trace.sh [--work DIR] [--reference SOURCES] [--design SOURCES]" \
               "[--runs-from DESIGN.json] [--rtl-patch PATCH]" >&2
           exit 2 ;;
    esac
done

# a difference, or a design run that does not build or finish, exits 1. a check that cannot run exits 2.
cannot_run() {
    echo "port_trace: $1" >&2
    echo "PORT TRACE ERROR"
    exit 2
}

tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_models="$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v"
for file in $kit_models tests/port_trace_tb.sv scripts/port_trace_compare.py "$description"; do
    [ -f "$file" ] || cannot_run "missing $file"
done
[ -f "$reference/tb/dseq_tb.sv" ] || cannot_run "missing $reference/tb/dseq_tb.sv"
for sources in "$reference" "$design"; do
    ls "$sources"/rtl/*.v > /dev/null 2>&1 || cannot_run "no rtl in $sources/rtl"
done

# the bench's runs and the first clock's period, as sign-off runs them
mapfile -t runs < <(python3 -c '
import json, sys
description = json.load(open(sys.argv[1]))
for plusargs in description["bench"]["plusargs"]:
    print(plusargs)
' "$description") || cannot_run "cannot read the runs of $description"
[ ${#runs[@]} -gt 0 ] || cannot_run "no bench runs in $description"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$description") || cannot_run "no clock period in $description"

rm -rf "$work"
mkdir -p "$work/reference" "$work/design" || cannot_run "cannot make $work"

# the design's rtl, or a patched copy of it
design_rtl=$design/rtl
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || cannot_run "missing $patch_file"
    design_rtl=$work/rtl
    cp -r "$design/rtl" "$design_rtl" || cannot_run "cannot copy $design/rtl"
    patch -s -p1 -d "$work" < "$patch_file" || cannot_run "$patch_file does not apply"
fi

# one file list a side: its rtl, the kit's SRAM and clock gate models, and the reference's bench and trace top.
# both sides run the reference's bench, since a later release's copy may add phases that the reference fails
file_list() {
    echo "+define+FUNCTIONAL"
    echo "+incdir+$2/tb"
    ls "$1"/*.v
    for model in $kit_models; do
        echo "$model"
    done
    echo "$2/tb/dseq_tb.sv"
    echo "tests/port_trace_tb.sv"
}
file_list "$reference/rtl" "$reference" > "$work/reference/files.f"
file_list "$design_rtl" "$reference" > "$work/design/files.f"

command=$(tool_command "simulate,FILE_LIST,port_trace_tb,1") || cannot_run "no simulation command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no simulation command in tools/tools.mk"

# one run of one side, with the run's plusargs and trace
simulate() {
    timeout 600 bash -c "${command/FILE_LIST/$work/$1/files.f} $plusargs +period_ns=$period \
        +trace=$work/$1/$name.trace" > "$work/$1/$name.log" 2>&1
}

# each run on both sides at once, then the traces compared
failed=0
for plusargs in "${runs[@]}"; do
    name=$(sed 's/+//g; s/ \+/,/g' <<< "$plusargs")
    simulate reference &
    reference_job=$!
    simulate design
    design_status=$?
    wait $reference_job
    reference_status=$?

    if [ $reference_status -ne 0 ] || ! grep -q '^BENCH PASS$' "$work/reference/$name.log"; then
        tail -20 "$work/reference/$name.log" >&2
        cannot_run "the reference run $name did not pass (exit $reference_status), log $work/reference/$name.log"
    fi
    if [ $design_status -ne 0 ] || ! grep -qE '^BENCH (PASS|FAIL)$' "$work/design/$name.log" \
        || ! grep -q '^end ' "$work/design/$name.trace" 2>/dev/null; then
        tail -20 "$work/design/$name.log" >&2
        echo "$name: the design run did not build or finish (exit $design_status), log $work/design/$name.log"
        failed=1
        continue
    fi
    grep -q '^BENCH FAIL$' "$work/design/$name.log" && echo "$name: the design run fails the bench"

    python3 scripts/port_trace_compare.py --name "$name" "$work/reference/$name.trace" "$work/design/$name.trace"
    status=$?
    case $status in
        0) ;;
        1) failed=1 ;;
        *) cannot_run "the traces of $name could not be compared" ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "PORT TRACE FAIL"
    exit 1
fi
echo "PORT TRACE PASS"
