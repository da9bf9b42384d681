#!/bin/sh
# Usage: sh tests/cases/power_breakdown.sh SIGNOFF_DIR WORK_DIR
# The breakdown must pass on the sign-off's own tables and fail on a truncated power table, a
# corrupted row, a missing power table and a register whose output has no activity.
set -u
signoff=$(cd "$1" && pwd)
work=$2
check=scripts/power_breakdown.py

# COPY OF THE SIGN-OFF
rm -rf "$work"
mkdir -p "$work/good/power" "$work/good/activity" "$work/good/layout"
ln -s "$signoff/report.json" "$work/good/report.json"
ln -s "$signoff/activity/activity.tcl" "$work/good/activity/activity.tcl"
ln -s "$signoff/layout/final.v" "$work/good/layout/final.v"
ln -s "$signoff/power/instances.tsv" "$work/good/power/instances.tsv"
python3 $check "$work/good" --out "$work/good.rst" > "$work/good.log" 2>&1 || {
    cat "$work/good.log"; echo "FAIL: the sign-off's own tables were refused"; exit 1; }

copy() {
    cp -R "$work/good" "$work/$1"
    rm "$work/$1/$2"
}

# BAD INPUTS
copy truncated power/instances.tsv
bytes=$(wc -c < "$signoff/power/instances.tsv")
head -c $((bytes * 9 / 10)) "$signoff/power/instances.tsv" > "$work/truncated/power/instances.tsv"

copy corrupted power/instances.tsv
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1000 { $6 = "0.0x1" } { print }' \
    "$signoff/power/instances.tsv" > "$work/corrupted/power/instances.tsv"

copy missing power/instances.tsv

copy silent activity/activity.tcl
register=$(awk -F'\t' '$2 ~ /^sg13g2_s?dfrbpq_/ && $1 ~ /^u_cfg_unit\./ { print $1; exit }' "$signoff/power/instances.tsv")
[ -n "$register" ] || { echo "FAIL: no register found in the power table"; exit 1; }
grep -v -F "$(printf '%s' "$register.Q)" | sed 's/\[/\\[/g; s/\]/\\]/g; s/\$/\\$/g')" \
    "$signoff/activity/activity.tcl" > "$work/silent/activity/activity.tcl"

status=0
for case in truncated corrupted missing silent; do
    if python3 $check "$work/$case" --out "$work/$case.rst" > "$work/$case.log" 2>&1; then
        echo "FAIL: the $case copy passed"
        status=1
    else
        echo "$case: $(tail -1 "$work/$case.log")"
    fi
done
[ $status = 0 ] && echo "power breakdown: every bad copy refused as expected"
exit $status
