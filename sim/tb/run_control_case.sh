#!/usr/bin/env bash
# Run one control-plane case
set -u -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 SIMULATOR CASE OUTPUT" >&2
    exit 2
fi
simulator=$1
name=$2
folder=$3
[ -x "$simulator" ] || { echo "run_control_case: FAIL no simulator at $simulator"; exit 1; }

# Record the commit, then write the case, its control file and the plan
tree=$(cd "$(dirname "$0")/../.." && pwd)
revision=$(git -C "$tree" rev-parse --short HEAD 2>/dev/null || echo unknown)
git -C "$tree" diff --quiet HEAD -- rtl sim model tests/cases 2>/dev/null || revision="$revision with uncommitted changes"
echo "run_control_case: $name at commit $revision, simulator of $(date -r "$simulator" '+%Y-%m-%d %H:%M')"
mkdir -p "$folder"
rm -rf "$folder/case"
python3 -m model.control_cases --case "$name" --out "$folder/case" || exit 1
events=()
grep -q '"type": "cable"' "$folder/case/case.json" && events=(--events "$folder/events.txt")
python3 "$tree/sim/tb/case_plan.py" "$folder/case" --out "$folder/plan.txt" --sensor-start standby --restart-timing \
    "${events[@]}" || exit 1

# Run, keeping the log, and require the closing line
began=$(date +%s)
"$simulator" --plan "$folder/plan.txt" --control "$folder/case/control.txt" "${events[@]}" 2>&1 | tee "$folder/run.log"
result=${PIPESTATUS[0]}
echo "run_control_case: $name took $(( $(date +%s) - began )) s of wall time"
tail -1 "$folder/run.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' ||
    { echo "run_control_case: FAIL the simulation ended without its closing line"; exit 1; }
exit "$result"
