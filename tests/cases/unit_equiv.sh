#!/bin/sh
# Usage: sh tests/cases/unit_equiv.sh "PROOF_COMMAND" UNIT_DIR WORK_DIR RTL_FILES..
# The unit proof must pass on the cfg_unit netlist as synthesized and fail on a copy whose first
# clock gate takes its enable from a constant high.
set -u
proof=$1
unit=$2
work=$3
shift 3
rm -rf "$work"
mkdir -p "$work/bad"

$proof "$unit" cfg_unit NUM_QUEUES=20 clk:7.843 "$work/good" 4 "$@" > "$work/good.log" 2>&1 || {
    tail -5 "$work/good.log"; echo "FAIL: the proof refused the unit as synthesized"; exit 1; }

cp -r "$unit/stages" "$work/bad/stages"
python3 - "$unit/cfg_unit.v" "$work/bad/cfg_unit.v" <<'PYTHON' || { echo "FAIL: no clock gate to change"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
gate = re.search(r"sg13g2_slgcp_1 \S+ \((.*?)\);", text, re.S)
if not gate:
    sys.exit(1)
body = re.sub(r"\.GATE\([^)]*\)", ".GATE(1'b1)", gate.group(1), count=1)
open(sys.argv[2], "w").write(text[:gate.start(1)] + body + text[gate.end(1):])
PYTHON

if $proof "$work/bad" cfg_unit NUM_QUEUES=20 clk:7.843 "$work/bad_run" 4 "$@" > "$work/bad.log" 2>&1; then
    echo "FAIL: the proof passed a gate whose enable is tied high"
    exit 1
fi
echo "ok: the proof passes the unit and refuses a gate with its enable tied high"
