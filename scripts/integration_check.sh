#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/dseq}
export THREADS=${THREADS:-2}
work=$BUILD_DIR/checks/integration
views=$BUILD_DIR/views/14_metal_fill
def=$BUILD_DIR/final.def
spef=$BUILD_DIR/final_CORNER.spef
clock=mean
latency=$BUILD_DIR/checks/insertion_delay
edit=""
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --views) views=$2; shift 2 ;;
        --def) def=$2; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --clock) clock=$2; shift 2 ;;
        --latency) latency=$2; shift 2 ;;
        --edit) edit=$2; shift 2 ;;
        *) echo "usage: scripts/integration_check.sh [--work DIR] [--views DIR] [--def FILE] [--spef PATTERN]" \
               "[--clock pins|mean] [--latency DIR] [--edit SCRIPT]" >&2
           exit 2 ;;
    esac
done

# a miss exits 1, and a check that cannot run exits 2
cannot_run() {
    echo "integration_check: $1" >&2
    echo "INTEGRATION TIMING ERROR"
    exit 2
}

command -v openroad > /dev/null || cannot_run "no openroad on the path"
for file in "$views/dseq.lef" "$views/dseq_slow.lib" "$views/dseq_fast.lib" "$def"; do
    [ -f "$file" ] || cannot_run "missing $file"
done
rm -rf "$work"
mkdir -p "$work/views" || cannot_run "cannot make $work"

# views, or a copy edited by the given script
for file in dseq.lef dseq_slow.lib dseq_fast.lib; do
    if [ -n "$edit" ]; then
        python3 "$edit" "$views/$file" "$work/views/$file" || cannot_run "$edit failed on $file"
    else
        cp "$views/$file" "$work/views/$file" || cannot_run "cannot copy $file"
    fi
done

# flat figures, then the top, one session each a corner
start=$(date +%s)
failed=0
for corner in slow fast; do
    corner_spef=${spef//CORNER/$corner}
    [ -f "$corner_spef" ] || cannot_run "missing $corner_spef"
    INTEGRATION_CORNER=$corner INTEGRATION_DEF=$def INTEGRATION_SPEF=$corner_spef \
        INTEGRATION_FLAT=$work/flat_$corner.txt \
        timeout 1200 openroad -no_init -exit scripts/integration_flat.tcl > "$work/flat_$corner.log" 2>&1
    status=$?
    echo "integration_check: flat $corner, exit $status after $(( $(date +%s) - start )) s, log $work/flat_$corner.log"
    if [ $status -ne 0 ] || ! grep -q "^flat $corner: .* ports written" "$work/flat_$corner.log"; then
        tail -20 "$work/flat_$corner.log" >&2
        cannot_run "the flat $corner reading ended without its figures"
    fi
    grep "^flat $corner: " "$work/flat_$corner.log"

    # mean clock arrivals of the macro's registers at this corner, from the insertion delay check's log
    arrivals=""
    if [ "$clock" = mean ]; then
        log=$latency/$corner.log
        [ -f "$log" ] || cannot_run "missing $log"
        for name in clk axi_clk; do
            value=$(awk -v name=$name '/^clock +sinks/ {table = 1; next} table && $1 == name {print $7; exit}' "$log")
            [[ "$value" =~ ^[0-9]+\.[0-9]+$ ]] || cannot_run "no mean arrival of $name in $log"
            arrivals="$arrivals $name $value"
        done
    fi

    INTEGRATION_CORNER=$corner INTEGRATION_VIEWS=$work/views INTEGRATION_WORK=$work INTEGRATION_CLOCK=$clock \
        INTEGRATION_LATENCY="$arrivals" INTEGRATION_FLAT=$work/flat_$corner.txt \
        timeout 600 openroad -no_init -exit scripts/integration_timing.tcl > "$work/top_$corner.log" 2>&1
    status=$?
    echo "integration_check: top $corner, exit $status after $(( $(date +%s) - start )) s, log $work/top_$corner.log"
    grep "^integration" "$work/top_$corner.log"
    if [ $status -eq 0 ] && grep -q "^integration $corner: PASS$" "$work/top_$corner.log"; then
        continue
    fi
    if [ $status -eq 1 ] && grep -q "^integration $corner: FAIL$" "$work/top_$corner.log"; then
        failed=1
        continue
    fi
    tail -20 "$work/top_$corner.log" >&2
    cannot_run "the $corner top ended without a verdict"
done

if [ $failed -ne 0 ]; then
    echo "INTEGRATION TIMING FAIL"
    exit 1
fi
echo "INTEGRATION TIMING PASS"
