#!/bin/sh
# Usage: sh tests/cases/touchable_spare_clock.sh "PNR COMMAND" DATABASE WORK_DIR
# The clock check leaves out only untouchable registers whose clock pin a tie cell holds. A copy
# of the database in which one spare flop is touchable must fail on that flop.
set -u
session=$1
database=$2
work=$3
mkdir -p "$work"

cat > "$work/touchable.tcl" <<TCL
read_db $database
[[ord::get_db_block] findInst spare_rx_0_c00] setDoNotTouch 0
write_db $work/touchable.odb
TCL
$session "$work/touchable.tcl" > "$work/touchable.log" 2>&1 || { echo "FAIL: no copy made"; tail -5 "$work/touchable.log"; exit 1; }
if FC_ODB=$work/touchable.odb FC_SPEF=${database%.odb}.spef FC_CORNER=slow FC_MODE=func FC_SDC=constraints/fc_port_func.sdc \
        $session scripts/check_clocks.tcl > "$work/clock_check.log" 2>&1; then
    echo "FAIL: the clock check passed a touchable spare with a tied clock"
    exit 1
fi
grep -m1 "FAIL: spare_rx_0_c00/CLK" "$work/clock_check.log" || { echo "FAIL: the clock check failed for another reason"; exit 1; }
echo "clock check: the touchable spare was found"
