#!/bin/sh
# Usage: sh tests/cases/far_spare_check.sh "CHECK COMMAND" FINAL_DEF DONT_TOUCH_LIST STAGE_REPORT WORK_DIR
# The spare check of a metal-only change reads the stage's report of the spares that the change
# uses. A report that leaves out a used spare, and one that names a spare that is not in the
# layout, must each fail.
set -u
check=$1
def=$2
touch_list=$3
report=$4
work=$5
mkdir -p "$work"

expect_fail() {
    name=$1
    message=$2
    shift 2
    if $check "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL: the check passed the $name report"
        exit 1
    fi
    grep -q -- "$message" "$work/$name.log" || { echo "FAIL: the $name report failed for another reason"; tail -5 "$work/$name.log"; exit 1; }
    grep -m1 -- "$message" "$work/$name.log"
}

# USED SPARE LEFT OUT
spare=$(awk 'NF == 6 && $2 ~ /^spare_/ {print $2; exit}' "$report")
[ -n "$spare" ] || { echo "FAIL: the stage's report names no used spare"; exit 1; }
awk -v spare="$spare" '!(NF == 6 && $2 == spare)' "$report" > "$work/left_out.txt"
expect_fail left_out "$spare/" "$def" --dont-touch "$touch_list" --used "$work/left_out.txt"

# SPARE NOT IN THE LAYOUT
{ cat "$report"; echo "extra spare_core_99_c01 mux2_1 0.0 0.0 0.0"; } > "$work/unknown.txt"
expect_fail unknown "spare_core_99_c01 of the change is no component" "$def" --dont-touch "$touch_list" --used "$work/unknown.txt"
echo "spare check: both faults of the stage's report found"
