#!/bin/sh
# Usage: sh tests/cases/changed_gate.sh SYNTH_NETLIST ROUTED_NETLIST WORK_DIR "LIBERTY.."
# The netlist difference of a netlist with itself must be empty. A copy with one NAND2 of the
# configuration unit turned into a NOR2 must give changed endpoints, and cells to add.
set -u
synth=$1
routed=$2
work=$3
libraries=$4
mkdir -p "$work"
bad="$work/changed_gate.v"

gate=$(grep -m1 -o 'sg13g2_nand2_1 \\u_cfg_unit\._[0-9]*_ ' "$synth" | sed 's/sg13g2_nand2_1 //')
[ -n "$gate" ] || { echo "FAIL: no NAND2 of the configuration unit in $synth"; exit 1; }
awk -v gate="$gate" '{ if (index($0, "sg13g2_nand2_1 " gate) == 3) sub("sg13g2_nand2_1", "sg13g2_nor2_1"); print }' \
    "$synth" > "$bad"
if cmp -s "$synth" "$bad"; then
    echo "FAIL: $gate was not changed"
    exit 1
fi

python3 scripts/eco_diff.py "$synth" "$synth" "$routed" $libraries -o "$work/same.tcl" \
    --report "$work/same.txt" > "$work/same.log" 2>&1 || { echo "FAIL: the difference of a netlist with itself did not run"; tail -5 "$work/same.log"; exit 1; }
if ! grep -q "^changed endpoints: 0 " "$work/same.txt" || ! grep -q "^added cells: 0$" "$work/same.txt"; then
    echo "FAIL: a netlist differs from itself"
    head -4 "$work/same.txt"
    exit 1
fi

python3 scripts/eco_diff.py "$synth" "$bad" "$routed" $libraries -o "$work/changed.tcl" \
    --report "$work/changed.txt" > "$work/changed.log" 2>&1 || { echo "FAIL: the difference did not run"; tail -5 "$work/changed.log"; exit 1; }
if grep -q "^changed endpoints: 0 " "$work/changed.txt"; then
    echo "FAIL: the changed gate $gate was not found"
    exit 1
fi
head -1 "$work/changed.txt"
grep "^  endpoint" "$work/changed.txt" | head -3
echo "changed gate: found as expected"
