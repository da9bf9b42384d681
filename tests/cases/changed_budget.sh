#!/bin/sh
# Usage: sh tests/cases/changed_budget.sh STA NETLIST SPEF VIEWS_DIR CHECK_DIR WORK_DIR
# Cuts the crossbar's input budget from 5.1 to 5.0 ns in a copy of the written func constraints,
# and expects the constraint check to find the fabric input registers 0.1 ns apart at the slow
# corner.
# CHECK_DIR holds the slacks of the source constraints from the check itself.
set -u
sta=$1
netlist=$2
spef=$3
views=$4
check=$5
work=$6
mkdir -p "$work"
bad="$work/fc_port_func.sdc"

sed 's/^\(set_input_delay {\*}\$core_registers -max\) 5\.1 \(\$fabric_inputs\)$/\1 5.0 \2/' "$views/fc_port_func.sdc" > "$bad"
if cmp -s "$views/fc_port_func.sdc" "$bad"; then
    echo "FAIL: the crossbar's input budget was not found in $views/fc_port_func.sdc"
    exit 1
fi
if [ ! -s "$check/source_func_slow.txt" ]; then
    echo "FAIL: no slacks of the source constraints in $check"
    exit 1
fi

FC_CORNER=slow FC_NETLIST="$netlist" FC_SPEF="$spef" FC_SDC="$bad" FC_PLAIN=1 FC_SLACKS="$work/written_func_slow.txt" \
    timeout 1200 "$sta" -no_splash -exit scripts/endpoint_slacks.tcl > "$work/written_func_slow.log" 2>&1 \
    || { echo "FAIL: the session on the changed constraints ended with an error"; exit 1; }
tclsh scripts/compare_slacks.tcl "$check/source_func_slow.txt" "$work/written_func_slow.txt" "func slow" > "$work/compare.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL: the constraint check passed a changed budget"
    exit 1
fi
if ! grep -q "^FAIL: func slow: u_fabric_in\..* setup: " "$work/compare.log"; then
    echo "FAIL: the constraint check failed for another reason"
    cat "$work/compare.log"
    exit 1
fi
head -4 "$work/compare.log"
echo "changed budget: rejected as expected"
