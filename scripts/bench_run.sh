#!/bin/bash
# usage, from the repository root:
#   scripts/bench_run.sh --sources DIR --work DIR PLUSARG...
set -u
cd "$(dirname "$0")/.."

sources=""
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --sources) sources=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) break ;;
    esac
done

# a failing run exits 1, and a run that cannot start or gives no verdict exits 2
cannot_run() {
    echo "bench_run: $1" >&2
    echo "BENCH RUN ERROR"
    exit 2
}

[ -n "$sources" ] && [ -n "$work" ] && [ $# -gt 0 ] || cannot_run "usage: --sources DIR --work DIR PLUSARG..."

tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_models="$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v"
for file in $kit_models "$sources/tb/dseq_tb.sv"; do
    [ -f "$file" ] || cannot_run "missing $file"
done
ls "$sources"/rtl/*.v > /dev/null 2>&1 || cannot_run "no rtl in $sources/rtl"

rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# the sources' rtl and bench, with the kit's SRAM and clock gate models
{
    echo "+define+FUNCTIONAL"
    echo "+incdir+$sources/tb"
    ls "$sources"/rtl/*.v
    for model in $kit_models; do
        echo "$model"
    done
    echo "$sources/tb/dseq_tb.sv"
} > "$work/files.f"

command=$(tool_command "simulate,$work/files.f,dseq_tb,1") || cannot_run "no simulation command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no simulation command in tools/tools.mk"

timeout 900 bash -c "$command $* +period_ns=6.666" > "$work/sim.log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$work/sim.log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "BENCH RUN PASS: $*"
    exit 0
fi
if grep -q "^BENCH FAIL" "$work/sim.log"; then
    grep -m 5 -i "error\|fail" "$work/sim.log"
    echo "BENCH RUN FAIL: $*"
    exit 1
fi
tail -20 "$work/sim.log" >&2
cannot_run "simulation ended without a verdict (exit $status)"
