#!/bin/sh
# Usage: sh tests/cases/low_utilization.sh PLACED_DEF WORK_DIR
# Gives the floorplan check a synthesized area 10% below the real one, so that the placed
# layout's core is too large for 62% starting utilization, and expects the check to reject it.
set -u
placed=$1
work=$2
synth=$(dirname "$placed")/synth
mkdir -p "$work/synth"
awk '/^area / { printf "area %.3f\n", $2 * 0.9; next } { print }' "$synth/results.txt" > "$work/synth/results.txt"
if cmp -s "$synth/results.txt" "$work/synth/results.txt"; then
    echo "FAIL: no area line in $synth/results.txt"
    exit 1
fi

FC_DEF=$placed FC_CONFIG=flow/config.mk FC_SYNTH=$work/synth \
    ${VIEWER_EXE:-openroad} -no_splash -exit scripts/check_floorplan.tcl > "$work/low_utilization.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL: the floorplan check passed a core sized for 10% more area"
    exit 1
fi
if ! grep -q "FAIL: starting utilization .*, not within one point of 62%" "$work/low_utilization.log"; then
    echo "FAIL: the floorplan check failed for another reason"
    grep FAIL "$work/low_utilization.log"
    exit 1
fi
grep "FAIL: starting utilization" "$work/low_utilization.log"
echo "low utilization: rejected as expected"
