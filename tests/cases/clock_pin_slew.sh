#!/bin/sh
# Usage: sh tests/cases/clock_pin_slew.sh "PNR COMMAND" DATABASE WORK_DIR
# With a clock pin slew limit below the layout's worst sink, the clock check must fail on the
# clock pin slew and name the sink.
set -u
session=$1
database=$2
work=$3
mkdir -p "$work"
if FC_CLOCK_PIN_SLEW_LIMIT=0.05 FC_ODB=$database FC_SPEF=${database%.odb}.spef FC_CORNER=slow FC_MODE=func \
        FC_SDC=constraints/fc_port_func.sdc $session scripts/check_clocks.tcl > "$work/clock_pin_slew.log" 2>&1; then
    echo "FAIL: the clock check passed a clock pin slew over its limit"
    exit 1
fi
grep -m1 "FAIL: .* clock pin slew .* is over 0.050 ns" "$work/clock_pin_slew.log" \
    || { echo "FAIL: the clock check failed for another reason"; tail -5 "$work/clock_pin_slew.log"; exit 1; }
echo "clock check: the clock pin slew over its limit was found"
