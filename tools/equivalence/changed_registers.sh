#!/bin/bash
# usage, from the repository root:
#   tools/equivalence/changed_registers.sh RELEASE_NETLIST NEW_NETLIST RUN_DIR LIST
# writes to LIST the registers whose next state differs between two synthesized netlists
set -euo pipefail
export BUILD_DIR=${BUILD_DIR:-build/dseq}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-8}

release=$1
new=$2
run_dir=$3
list=$4
tools_dir=$(realpath "$(dirname "$0")")

read -r libraries < <(tclsh <<< 'source flow/settings.tcl; puts $slow_libs') || true
if [ -z "$libraries" ]; then
    echo "changed_registers.sh: no libraries from flow/settings.tcl" >&2
    exit 4
fi

rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(realpath "$run_dir")
cp "$release" "$run_dir/in/release.v"
cp "$new" "$run_dir/in/new.v"
library_list=""
for library in $libraries; do
    cp "$library" "$run_dir/in/"
    library_list+="${library_list:+, }'in/$(basename "$library")'"
done
{
    cat "$tools_dir/changed.yaml"
    echo "input_paths: ['in/release.v', 'in/new.v']"
    echo "liberty_files: [$library_list]"
    echo "threads: $threads"
} > "$run_dir/job.yaml"

# a sweep over every point ends with exit 2 and the points that differ; the list is taken only if no
# point was left undecided
list=$(realpath -m "$list")
cd "$run_dir"
status=0
eqcheck --config job.yaml || status=$?
python3 - "$status" "$list" <<'PYTHON'
import json
import re
import sys

status, target = int(sys.argv[1]), sys.argv[2]
report = json.load(open("report.json"))
diagnosis = report.get("diagnosis") or {}
undecided = re.search(r"(\d+) are not decided", report.get("why", ""))
if status == 0:
    sys.exit("changed_registers.sh: the netlists are equal")
if status != 2 or not undecided or int(undecided.group(1)) or diagnosis.get("open") or diagnosis.get("unmatched"):
    sys.exit(f"changed_registers.sh: eqcheck exit {status}, not every point decided: {report.get('why')}")
registers = set()
for point in diagnosis["failing"]:
    name, kind = point["golden"].rsplit(":", 1)
    if kind != "data" or point["candidate"] != point["golden"]:
        sys.exit(f"changed_registers.sh: {point['golden']} differs, which is no register's next state")
    registers.add(name)
with open(target, "w") as listing:
    listing.write("".join(name + "\n" for name in sorted(registers)))
print(f"changed_registers.sh: {len(registers)} registers differ, every other point is equal")
PYTHON
