#!/bin/bash
# usage, from the repository root:
#   tools/equivalence/prove.sh synth NETLIST RUN_DIR RTL_FILES...
#   tools/equivalence/prove.sh layout NETLIST RUN_DIR SYNTHESIZED_NETLIST
set -euo pipefail
export BUILD_DIR=${BUILD_DIR:-build/dseq}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-8}

job=$1
netlist=$2
run_dir=$3
shift 3
tools_dir=$(realpath "$(dirname "$0")")

read -r top libraries < <(tclsh <<< 'source flow/settings.tcl; puts "$top $slow_libs"') || true
if [ -z "$libraries" ]; then
    echo "prove.sh: no libraries from flow/settings.tcl" >&2
    exit 4
fi

# inputs one folder below the run folder
# eqcheck refuses a path through a symbolic link and inputs in its own working folder, and build/ is a link
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(realpath "$run_dir")
inputs=$run_dir/in

library_args=()
library_list=""
for library in $libraries; do
    cp "$library" "$inputs/"
    library_args+=(--lib "$library")
    library_list+="${library_list:+, }'in/$(basename "$library")'"
done

case $job in
    synth)
        # the RTL as one flat module of word-level cells, with the SRAMs as boxes compared at their pins
        gatesyn ref --top "$top" "${library_args[@]}" --threads "$threads" \
            --findings "$inputs/findings.txt" -o "$inputs/golden.v" "$@"
        cp "$netlist" "$inputs/netlist.v"
        cp -r "$(dirname "$netlist")/stages" "$inputs/stages"
        golden="['in/golden.v', 'in/golden.v.boxes']"
        candidate="['in/netlist.v', 'in/golden.v.boxes']"
        hints="hints: ['in/stages']"
        ;;
    layout)
        # the layout netlist is proved against the synthesized one, whose own proof against the RTL comes
        # first. a direct proof against the RTL gave no answer on a routed netlist after 14 minutes, where
        # this step takes seconds.
        # the scan outputs carry the stitched chains in layout and are tied low before it, so both sides
        # keep them as plain wires
        python3 "$tools_dir/drop_ports.py" "$1" "$inputs/golden.v" scan_out
        python3 "$tools_dir/drop_ports.py" "$netlist" "$inputs/netlist.v" scan_out
        golden="'in/golden.v'"
        candidate="'in/netlist.v'"
        hints=""
        ;;
    *)
        echo "prove.sh: no job $job" >&2
        exit 4
        ;;
esac

# job
{
    cat "$tools_dir/$job.yaml"
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "liberty_files: [$library_list]"
    [ -z "$hints" ] || echo "$hints"
    echo "threads: $threads"
} > "$run_dir/job.yaml"

# proof
# only exit 0 is a pass. 1 is a difference, and 2 (no answer) can hide one as well.
cd "$run_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence of $netlist: exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -eq 0 ]; then
    touch pass
fi
exit "$status"
