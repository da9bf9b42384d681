#!/bin/sh
# Usage: sh tests/cases/eco_frozen.sh STAGE_REPORT CONFIG WORK_DIR
# The exception list of the configuration must pass against the stage's report. A copy that
# lacks one removed cell, and a report with one more removed cell, must both fail.
set -u
report=$1
config=$2
work=$3
mkdir -p "$work"

python3 scripts/eco_frozen.py "$report" "$config" || { echo "FAIL: the committed list does not match"; exit 1; }

cell=$(grep -m1 -E '^removed [^ ]+ \(sg13g2_' "$report" | cut -d' ' -f2)
[ -n "$cell" ] || { echo "FAIL: the report names no removed cell"; exit 1; }
grep -v -F "\"$cell\"," "$config" > "$work/short.toml"
if python3 scripts/eco_frozen.py "$report" "$work/short.toml" > "$work/short.log" 2>&1; then
    echo "FAIL: a list without $cell passed"
    exit 1
fi
head -2 "$work/short.log"

{ cat "$report"; echo "removed u_cfg_unit._999999_ (sg13g2_inv_1)"; } > "$work/longer.txt"
if python3 scripts/eco_frozen.py "$work/longer.txt" "$config" > "$work/longer.log" 2>&1; then
    echo "FAIL: a report with one more removed cell passed"
    exit 1
fi
head -2 "$work/longer.log"
echo "frozen exceptions: both changes found as expected"
