#!/bin/sh
# Usage: sh tests/cases/top_metal_shape.sh WORK_DIR
# Writes a small block with one Metal1 box and a copy with one TopMetal2 box as well, and
# expects the TopMetal2 check to pass the first and reject the second.
set -u
work=$1
mkdir -p "$work"

${PYTHON_EXE:-python3} - "$work" <<'PYTHON' || { echo "FAIL: the test layouts were not written"; exit 1; }
import sys
import klayout.db as db

for name, top_metal in (("clean", False), ("top_metal", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("fc_port")
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 200))
    if top_metal:
        strap = layout.create_cell("strap")
        strap.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 1640, 20000))
        cell.insert(db.CellInstArray(strap.cell_index(), db.Trans(5000, 0)))
    layout.write("%s/%s.gds" % (sys.argv[1], name))
PYTHON

if ! ${PYTHON_EXE:-python3} scripts/check_top_metal.py "$work/clean.gds" > "$work/clean.log" 2>&1; then
    echo "FAIL: the TopMetal2 check rejected a layout with nothing on TopMetal2"
    cat "$work/clean.log"
    exit 1
fi
${PYTHON_EXE:-python3} scripts/check_top_metal.py "$work/top_metal.gds" > "$work/top_metal.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL: the TopMetal2 check passed a layout with a TopMetal2 shape"
    exit 1
fi
if ! grep -q "FAIL: TopMetal2 shape on 134/0 in strap" "$work/top_metal.log"; then
    echo "FAIL: the TopMetal2 check failed for another reason"
    cat "$work/top_metal.log"
    exit 1
fi
grep FAIL "$work/top_metal.log"
echo "TopMetal2 shape: rejected as expected"
