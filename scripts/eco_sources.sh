#!/bin/bash
# usage, from the repository root:
#   scripts/eco_sources.sh OUT_DIR PATCH...
# Copies the released sources (rtl, tb, tests, model) to OUT_DIR, applies each patch there with
# patch -p1 in the order given, points the copy's benches at the copy's cases, and writes every case
# again with the copy's case generator. A patch that does not apply exactly (a rejected hunk, fuzz or an
# offset) stops the copy, exit 1; the released sources are never touched.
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

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
tar -c --exclude=__pycache__ rtl tb tests model | tar -x -C "$out" || fail "cannot copy the sources to $out"

# patch prints a line for each hunk that it places with an offset or fuzz, which counts as a failure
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

# the cases, written by the copy's generator from the copy's model
python3 "$out/tests/gen_cases.py" || fail "the copy's case generator failed"
for case_file in "$out"/tests/cases/*.hex; do
    name=${case_file#"$out"/}
    if ! cmp -s "$case_file" "$name"; then
        echo "case changed by the patches: $name"
    fi
done
echo "sources of $out written"
