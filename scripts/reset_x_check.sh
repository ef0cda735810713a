#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# DSEQ_SOURCES names another folder of sources (rtl, tb, tests), such as a later release's patched copy
src=${DSEQ_SOURCES:+$DSEQ_SOURCES/}

work=${BUILD_DIR:-build/dseq}/checks/reset_x
patch_file=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --rtl-patch) patch_file=$2; shift 2 ;;
        *) echo "usage: scripts/reset_x_check.sh [--work DIR] [--rtl-patch PATCH]" >&2; exit 2 ;;
    esac
done

# a miss exits 1, and a check that cannot run exits 2
cannot_run() {
    echo "reset_x_check: $1" >&2
    echo "RESET X CHECK ERROR"
    exit 2
}

# command line of the simulator, from the tool settings
tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v ${src}tests/reset_x_tb.sv; do
    [ -f "$file" ] || cannot_run "missing $file"
done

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
sources=$(ls "$rtl"/*.v 2>/dev/null)
[ -n "$sources" ] || cannot_run "no rtl in $rtl"

# kit models: the SRAM's functional view and the clock gate cell
{
    echo "+define+FUNCTIONAL"
    echo "$sources"
    echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "${src}tests/reset_x_tb.sv"
} > "$work/files.f"

command=$(tool_command "simulate,$work/files.f,reset_x_tb,1") || cannot_run "no simulation command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no simulation command in tools/tools.mk"

start=$(date +%s)
timeout 600 bash -c "$command" > "$work/sim.log" 2>&1
status=$?
echo "reset_x_check: simulation exit $status after $(( $(date +%s) - start )) s, log $work/sim.log"

grep -E " is [^ ]+ at | not taken| no (write|read) |answered|reads " "$work/sim.log" | head -20
if [ $status -eq 0 ] && grep -q "^RESET X CHECK PASS$" "$work/sim.log" && ! grep -q "RESET X CHECK FAIL" "$work/sim.log"; then
    echo "RESET X CHECK PASS"
    exit 0
fi
if [ $status -ne 0 ] && grep -q "RESET X CHECK FAIL" "$work/sim.log"; then
    grep "RESET X CHECK FAIL" "$work/sim.log" | head -1
    echo "RESET X CHECK FAIL"
    exit 1
fi
tail -20 "$work/sim.log" >&2
cannot_run "simulation ended without a verdict (exit $status)"
