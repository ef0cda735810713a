#!/bin/bash
# usage, from the repository root:
#   scripts/eco_sources.sh OUT_DIR PATCH...
set -u
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/eco_sources.sh OUT_DIR PATCH...}
shift

fail() {
    echo "eco_sources: $1" >&2
    exit 1
}

[ $# -gt 0 ] || fail "no patch given"
for patch_file in "$@"; do
    [ -f "$patch_file" ] || fail "missing $patch_file"
done

# copy of the released sources
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
tar -c --exclude=__pycache__ rtl tb tests model | tar -x -C "$out" || fail "cannot copy the sources to $out"

# patches in order
# patch reports a hunk that it placed with an offset or fuzz on a line of its own, and such a patch
# stops the copy as one that does not apply
for patch_file in "$@"; do
    log=$(patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$out" < "$patch_file" 2>&1)
    status=$?
    echo "$log"
    [ $status -eq 0 ] || fail "$patch_file does not apply (patch exit $status)"
    if grep -q '^Hunk' <<< "$log"; then
        fail "$patch_file does not apply exactly"
    fi
    echo "applied $patch_file"
done

# the benches run from the repository root, so the copy's benches read the copy's cases
for bench in "$out/tb/dseq_tb.sv" "$out/tb/dseq_lanes4_tb.sv"; do
    grep -q '^localparam string CASE_PREFIX = "tests/cases/' "$bench" || fail "no case folder in $bench"
    sed -i "s|^localparam string CASE_PREFIX = \"tests/cases/|localparam string CASE_PREFIX = \"$out/tests/cases/|" "$bench"
    grep -q "^localparam string CASE_PREFIX = \"$out/tests/cases/" "$bench" || fail "case folder of $bench not changed"
done

# cases from the copy's generator and model
python3 "$out/tests/gen_cases.py" || fail "the copy's case generator failed"
for case_file in "$out"/tests/cases/*.hex; do
    name=${case_file#"$out"/}
    if ! cmp -s "$case_file" "$name"; then
        echo "case changed by the patches: $name"
    fi
done
echo "sources of $out written"
