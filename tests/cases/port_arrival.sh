#!/bin/sh
# Usage: sh tests/cases/port_arrival.sh SIGNOFF_DIR WORK_DIR
# The arrival check must pass a sign-off against itself and fail one whose slow-corner arrival is
# 0.15 ns later, and one without the figure.
set -u
signoff=$1
work=$2
rm -rf "$work"
mkdir -p "$work/late" "$work/missing"

python3 scripts/check_port_arrival.py "$signoff" "$signoff" > "$work/same.log" 2>&1 || {
    cat "$work/same.log"; echo "FAIL: a sign-off was refused against itself"; exit 1; }

python3 - "$signoff/report.json" "$work" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
name = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
late = json.loads(json.dumps(report))
late["figures"][name] += 0.15
json.dump(late, open(sys.argv[2] + "/late/report.json", "w"))
del report["figures"][name]
json.dump(report, open(sys.argv[2] + "/missing/report.json", "w"))
PYTHON

status=0
for case in late missing; do
    if python3 scripts/check_port_arrival.py "$work/$case" "$signoff" > "$work/$case.log" 2>&1; then
        echo "FAIL: the arrival check passed the $case case"
        status=1
    fi
done
[ $status -eq 0 ] && echo "ok: the arrival check refuses a late arrival and a missing figure"
exit $status
