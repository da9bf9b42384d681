#!/bin/sh
# Usage: sh tests/cases/bench_logs.sh WORK_DIR
# The log check must refuse a failed run, a run without its summary, a pass that missed a core
# stop check and a skewed run in which one judged core stop passed.
set -u
work=$1
mkdir -p "$work"
check=scripts/check_bench_logs.py

printf 'core stop checks: 91 judged, 0 missed\nBENCH PASS\nexit 0\n' > "$work/good.log"
printf 'core stop checks: 91 judged, 91 missed, 1 with a range\nBENCH FAIL: 91 errors\nexit 1\n' > "$work/skewed.log"
python3 $check pass "$work/good.log" > /dev/null || { echo "FAIL: a good run was refused"; exit 1; }
python3 $check every-stop-fails "$work/skewed.log" > /dev/null || { echo "FAIL: a good skewed run was refused"; exit 1; }

printf 'core stop checks: 91 judged, 0 missed\nBENCH FAIL: 2 errors\nexit 1\n' > "$work/failed.log"
printf 'BENCH PASS\nexit 0\n' > "$work/no_summary.log"
printf 'core stop checks: 91 judged, 1 missed\nBENCH PASS\nexit 0\n' > "$work/missed.log"
printf 'core stop checks: 91 judged, 90 missed, 1 with a range\nBENCH FAIL: 90 errors\nexit 1\n' > "$work/one_passed.log"
printf 'core stop checks: 0 judged, 0 missed\nBENCH FAIL: 1 errors\nexit 1\n' > "$work/none_judged.log"
status=0
for case in failed no_summary missed; do
    if python3 $check pass "$work/$case.log" > "$work/$case.out"; then echo "FAIL: $case passed"; status=1; fi
done
for case in one_passed none_judged no_summary; do
    if python3 $check every-stop-fails "$work/$case.log" > "$work/$case.skew.out"; then echo "FAIL: skewed $case passed"; status=1; fi
done
[ $status = 0 ] && echo "bench logs: every bad log refused as expected"
exit $status
