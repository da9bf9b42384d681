#!/bin/sh
# Usage: sh tests/cases/m1_skew.sh SIMULATOR DESIGN WORK_DIR
# Runs the M1 bench with every expected CORE_LOST rise one too high. Each of its four cases must
# then fail on CORE_LOST, and the run must end in BENCH FAIL.
set -u
sim=$1
design=$2
work=$3
mkdir -p "$work"

tools/bench_file.sh "$sim" "$design" "$work" tests/bench/m1_tb.sv fc_port_m1_tb +core_lost_skew=1
status=$?
log=$work/fc_port_m1_tb_core_lost_skew=1.log
if [ $status -eq 0 ]; then
    echo "FAIL: the M1 bench passed with a skewed CORE_LOST count"
    exit 1
fi
cases=$(grep -c "^case .*: FAIL (CORE_LOST" "$log")
passed=$(grep -c "^case .*: PASS" "$log")
if [ "$cases" -ne 4 ] || [ "$passed" -ne 0 ] || ! grep -q "CORE_LOST rose by" "$log"; then
    echo "FAIL: the skewed M1 run failed for another reason ($cases of 4 cases failed, $passed passed)"
    tail -5 "$log"
    exit 1
fi
echo "M1 skew: all 4 cases rejected as expected"
