#!/bin/sh
# Usage: sh tests/cases/turned_macro.sh PLACED_DEF WORK_DIR
# Turns ING0 from MX to R0 in a copy of a placed layout, so that its pins face the die edge, and
# expects the floorplan check to reject it for that reason.
set -u
placed=$1
work=$2
mkdir -p "$work"
bad="$work/turned_macro.def"

sed '/ING0[./]u_sram /s/ FS ;/ N ;/' "$placed" > "$bad"
if cmp -s "$placed" "$bad"; then
    echo "FAIL: ING0 was not found in $placed"
    exit 1
fi

FC_DEF=$bad FC_CONFIG=flow/config.mk FC_SYNTH=$(dirname "$placed")/synth \
    ${VIEWER_EXE:-openroad} -no_splash -exit scripts/check_floorplan.tcl > "$work/turned_macro.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL: the floorplan check passed a layout with ING0 turned"
    exit 1
fi
if ! grep -q "FAIL: ING0 is placed R0, not MX" "$work/turned_macro.log"; then
    echo "FAIL: the floorplan check failed for another reason"
    grep FAIL "$work/turned_macro.log"
    exit 1
fi
grep "FAIL: ING0" "$work/turned_macro.log"
echo "turned macro: rejected as expected"
