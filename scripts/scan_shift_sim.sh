#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/dseq}
work=$BUILD_DIR/checks/scan_shift
chains=$BUILD_DIR/reports/scan_chains.txt
edit=""
design=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --edit) edit=$2; shift 2 ;;
        -*) echo "usage: scripts/scan_shift_sim.sh [--work DIR] [--chains REPORT] [--edit TCL] DESIGN.odb|DESIGN.def|NETLIST.v" >&2
            exit 2 ;;
        *) design=$1; shift ;;
    esac
done

# a miss exits 1, and a check that cannot run exits 2
cannot_run() {
    echo "scan_shift_sim: $1" >&2
    echo "SCAN SHIFT ERROR"
    exit 2
}

# command lines of the tools, from the tool settings
tool_command() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f tools/tools.mk \
        --eval "tool-command: ; @:\$(info \$(call $1))" tool-command
}

pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -n "$design" ] || cannot_run "no design given"
for file in "$design" "$chains" $sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v \
    tests/scan_shift_tb.sv ${edit:+"$edit"}; do
    [ -f "$file" ] || cannot_run "missing $file"
done

rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# chain lengths
# a report line is: chain, position, instance, and its clock or 'lockup'. lockup latches add no shift cycle.
lengths=$(awk '
    NF != 4 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; exit }
    $4 != "lockup" { count[$1]++ }
    END {
        if (bad) exit 1
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in count)) { print "no flops in chain " chain > "/dev/stderr"; exit 1 }
            printf "+length%d=%d ", chain, count[chain]
        }
    }' "$chains") || cannot_run "cannot read the chain report $chains"
echo "scan_shift_sim: chain report $chains: $lengths"

# netlist
# a database is written out first, after the edit script, if any, has changed it
case $design in
    *.v)
        [ -z "$edit" ] || cannot_run "an edit script needs a database, not a netlist"
        netlist=$design
        ;;
    *.odb|*.def)
        netlist=$work/netlist.v
        {
            echo "source flow/settings.tcl"
            if [ "${design##*.}" = def ]; then
                echo "read_lef \$tech_lef"
                echo "foreach lef \$cell_lefs { read_lef \$lef }"
                echo "read_def $design"
            else
                echo "read_db $design"
            fi
            [ -z "$edit" ] || echo "source $edit"
            echo "write_verilog $netlist"
        } > "$work/write_netlist.tcl"
        command=$(tool_command "layout_stage,$work/write_netlist.tcl") || cannot_run "no layout command in tools/tools.mk"
        [ -n "$command" ] || cannot_run "no layout command in tools/tools.mk"
        SCAN_CHAINS_REPORT=$chains timeout 600 bash -c "$command" > "$work/write_netlist.log" 2>&1 ||
            { tail -20 "$work/write_netlist.log" >&2; cannot_run "the netlist could not be written"; }
        [ -s "$netlist" ] || cannot_run "no netlist in $netlist"
        ;;
    *)
        cannot_run "$design is no database, DEF or netlist"
        ;;
esac

# simulation with the kit's cell models and the SRAM's functional view
{
    echo "+define+FUNCTIONAL"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$netlist"
    echo "tests/scan_shift_tb.sv"
} > "$work/files.f"

command=$(tool_command "simulate,$work/files.f,scan_shift_tb,1") || cannot_run "no simulation command in tools/tools.mk"
[ -n "$command" ] || cannot_run "no simulation command in tools/tools.mk"

start=$(date +%s)
timeout 1800 bash -c "$command $lengths" > "$work/sim.log" 2>&1
status=$?
echo "scan_shift_sim: simulation exit $status after $(( $(date +%s) - start )) s, log $work/sim.log"

grep -E "^chain [0-7] length|chain [0-7]: " "$work/sim.log"
checked=$(grep -c "^chain [0-7] length" "$work/sim.log")
if [ $status -eq 0 ] && [ "$checked" -eq 8 ] && grep -q "^SCAN SHIFT PASS$" "$work/sim.log" &&
    ! grep -q "SCAN SHIFT FAIL" "$work/sim.log"; then
    echo "SCAN SHIFT PASS"
    exit 0
fi
if [ $status -ne 0 ] && grep -q "SCAN SHIFT FAIL" "$work/sim.log"; then
    echo "SCAN SHIFT FAIL"
    exit 1
fi
tail -20 "$work/sim.log" >&2
cannot_run "simulation ended without a verdict (exit $status)"
