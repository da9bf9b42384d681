#!/bin/sh
# Usage: sh tests/cases/gate_test_enable.sh "PNR COMMAND" DATABASE WORK_DIR
# Every local clock gate must pass the clock while the chains shift. A copy of the database in
# which one gate takes test_mode as its test enable must fail the clock check on that gate.
set -u
session=$1
database=$2
work=$3
mkdir -p "$work"

cat > "$work/test_enable.tcl" <<TCL
set block [ord::get_db_block]
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getName] ne "sg13g2_slgcp_1" || [regexp {_clk_gate} [\$inst getName]]} continue
    set test_enable [\$inst findITerm SCE]
    \$test_enable disconnect
    \$test_enable connect [\$block findNet test_mode]
    puts "GATE [\$inst getName]"
    break
}
write_db $work/test_enable.odb
TCL
$session "$work/test_enable.tcl" > "$work/test_enable.log" 2>&1 || { echo "FAIL: no copy made"; tail -5 "$work/test_enable.log"; exit 1; }
grep -q '^GATE ' "$work/test_enable.log" || { echo "FAIL: the database has no local clock gate"; exit 1; }
if FC_ODB=$work/test_enable.odb FC_SPEF=${database%.odb}.spef FC_CORNER=slow FC_MODE=func FC_SDC=constraints/fc_port_func.sdc \
        $session scripts/check_clocks.tcl > "$work/clock_check.log" 2>&1; then
    echo "FAIL: the clock check passed a gate whose test enable is test_mode"
    exit 1
fi
grep -m1 "FAIL: 1 clock gates have a test enable that scan_en does not drive" "$work/clock_check.log" \
    || { echo "FAIL: the clock check failed for another reason"; tail -5 "$work/clock_check.log"; exit 1; }
echo "clock check: the gate with test_mode as its test enable was found"
