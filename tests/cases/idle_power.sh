#!/bin/sh
# Usage: sh tests/cases/idle_power.sh SIGNOFF_DIR WORK_DIR
# SIGNOFF_DIR is a release sign-off, whose power covers its whole workload. The bound check must
# pass a figure under its bound and fail one over it, a report without its power check, power
# from another run than the one named and power over a whole run where a window is expected.
set -u
signoff=$1
work=$2
check=scripts/idle_power.py
rm -rf "$work"
mkdir -p "$work/no_power"

workload=$(python3 -c 'import json, re, sys
items = json.load(open(sys.argv[1]))["checks"]["power"]["items"]
text = [item["text"] for item in items if item["name"] == "total"][0]
print(re.search(r"on the run (\S+),", text).group(1))' "$signoff/report.json") || {
    echo "FAIL: no power run named in $signoff/report.json"; exit 1; }
figure=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' "$signoff/report.json")

python3 $check "$signoff" --workload "$workload" --whole-run --reference-mw "$figure" --share 101% > "$work/good.log" 2>&1 || {
    cat "$work/good.log"; echo "FAIL: a figure under its bound was refused"; exit 1; }

python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
del report["checks"]["power"]
json.dump(report, open(sys.argv[2], "w"))' "$signoff/report.json" "$work/no_power/report.json"

status=0
run() {
    name=$1
    shift
    if python3 $check "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL: $name passed"
        status=1
    else
        echo "$name: $(tail -1 "$work/$name.log")"
    fi
}
run over "$signoff" --workload "$workload" --whole-run --reference-mw "$figure" --share 60%
run no_power "$work/no_power" --workload "$workload" --whole-run --max-mw 1000
run other_run "$signoff" --workload "test=other" --whole-run --max-mw 1000
run no_window "$signoff" --workload "$workload" --max-mw 1000
run no_report "$work" --workload "$workload" --whole-run --max-mw 1000
[ $status = 0 ] && echo "idle power: every bad case refused as expected"
exit $status
