#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# DSEQ_SOURCES names another folder of sources (rtl, tb, tests), such as a later release's patched copy
src=${DSEQ_SOURCES:+$DSEQ_SOURCES/}

work=${1:-${BUILD_DIR:-build/dseq}/checks/lanes4}

# a miss exits 1, and a run that cannot start or gives no verdict exits 2
cannot_run() {
    echo "sim_lanes4: $1" >&2
    echo "LANES4 RUN ERROR"
    exit 2
}

tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v ${src}tb/dseq_lanes4_tb.sv ${src}tests/cases/lanes4_workload.hex; do
    [ -f "$file" ] || cannot_run "missing $file"
done

rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# the release RTL at LANES = 4, with the kit's SRAM and clock gate models
{
    echo "+define+FUNCTIONAL"
    echo "+incdir+${src}tb"
    ls ${src}rtl/*.v
    echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "${src}tb/dseq_lanes4_tb.sv"
} > "$work/files.f"

command=$(tool_command "simulate,$work/files.f,dseq_lanes4_tb,1") || cannot_run "no simulation command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no simulation command in tools/tools.mk"

timeout 600 bash -c "$command +test=workload +period_ns=6.666" > "$work/sim.log" 2>&1
status=$?
grep -E "^FIGURE|ERROR" "$work/sim.log" | head -5
last=$(grep -v '^\s*$' "$work/sim.log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "LANES4 RUN PASS"
    exit 0
fi
if grep -q "BENCH FAIL" "$work/sim.log"; then
    echo "LANES4 RUN FAIL"
    exit 1
fi
tail -20 "$work/sim.log" >&2
cannot_run "simulation ended without a verdict (exit $status)"
