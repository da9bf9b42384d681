#!/bin/sh
# Usage: sh tests/cases/stale_signoff.sh SIGNOFF_DIR FINAL_DEF WORK_DIR
# Feeds the sign-off table script a layout that differs from the signed-off one by a comment line,
# and then a report without its IR drop items, and expects it to refuse both.
set -u
signoff=$1
final=$2
work=$3
mkdir -p "$work/report"

# LAYOUT NOT SIGNED OFF
cp "$final" "$work/other.def"
echo "# changed" >> "$work/other.def"
python3 scripts/signoff_tables.py "$signoff" --def "$work/other.def" --run test \
    --timing "$work/timing.rst" --power "$work/power.rst" > "$work/stale_layout.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "is not the layout that this sign-off read" "$work/stale_layout.log"; then
    echo "FAIL: the sign-off table script took a layout that was not signed off"
    cat "$work/stale_layout.log"
    exit 1
fi
cat "$work/stale_layout.log"
rm "$work/other.def"

# REPORT WITHOUT IR DROP
ln -sfn "$(cd "$signoff" && pwd)/timing" "$work/report/timing"
python3 - "$signoff/report.json" "$work/report/report.json" <<'PY'
import json
import sys
report = json.load(open(sys.argv[1]))
report["checks"]["ir"]["items"] = []
json.dump(report, open(sys.argv[2], "w"))
PY
python3 scripts/signoff_tables.py "$work/report" --def "$final" --run test \
    --timing "$work/timing.rst" --power "$work/power.rst" > "$work/no_ir.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "check ir has no item drop/VDD" "$work/no_ir.log"; then
    echo "FAIL: the sign-off table script passed a report without IR drop items"
    cat "$work/no_ir.log"
    exit 1
fi
cat "$work/no_ir.log"
echo "stale sign-off: rejected as expected"
