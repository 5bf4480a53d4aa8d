#!/usr/bin/env bash
# Broken copies of the video timing restart and apply line
set -u -o pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 BUILD_FOLDER CYCLES" >&2
    exit 2
fi
build=$1
cycles=$2
here=$(cd "$(dirname "$0")" && pwd)
source_file=$here/../../../rtl/top/video_timing.v

# Name and sed expression of each planted fault
mutants=(
    "ignored|s/wire jump = reset || restart;/wire jump = reset;/"
    "strobe|s/if (!jump \&\& cycle == tx_cycle)/if (!reset \&\& cycle == tx_cycle)/"
    "fsync|s/if (fsync_go \&\& !restart)/if (fsync_go)/"
    "grow|s/wire frame_end = apply_line || /wire frame_end = /"
)

caught=0
for mutant in "${mutants[@]}"; do
    name=${mutant%%|*}
    expression=${mutant#*|}
    folder=$build/$name
    mkdir -p "$folder"

    # Plant the fault and make sure it took
    sed "$expression" "$source_file" > "$folder/video_timing.v"
    if cmp -s "$source_file" "$folder/video_timing.v"; then
        echo "timing mutants: FAIL $name was not planted"
        exit 1
    fi

    # Build and run the first cycles of the plan
    echo "timing mutants: $name: $expression"
    python3 "$here/timing.py" generate "$folder" > /dev/null || exit 1
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_video_timing \
        --Mdir "$folder/obj" -o tb_video_timing "$here/tb_video_timing.v" "$folder/video_timing.v" \
        > "$folder/verilate.log" 2>&1 || { tail -20 "$folder/verilate.log"; exit 1; }
    "$folder/obj/tb_video_timing" +vectors="$folder" +cycles="$cycles" > "$folder/run.log" 2>&1 ||
        { tail "$folder/run.log"; exit 1; }

    # Require a failure on the logged outputs, not on the plan's coverage
    python3 "$here/timing.py" check "$folder" --cycles "$cycles" > "$folder/check.log"
    if grep -q "^timing: FAIL change" "$folder/check.log"; then
        echo "timing mutants: $name fails as required ($(tail -1 "$folder/check.log"))"
        caught=$((caught + 1))
    else
        echo "timing mutants: FAIL $name passed the output check"
    fi
done
echo "timing mutants: $caught of ${#mutants[@]} caught"
[ "$caught" -eq "${#mutants[@]}" ]
