#!/bin/sh
# Usage: sh tests/cases/idle_frame.sh SIMULATOR DESIGN WORK_DIR
# Sends one frame inside the idle window, once from the far end and once from the crossbar. The
# idle bench must refuse both runs because of what the port did with that frame.
set -u
sim=$1
design=$2
work=$3
mkdir -p "$work"

status=0
for side in link fabric; do
    if tools/bench_file.sh "$sim" "$design" "$work" tests/bench/idle_tb.sv fc_port_idle_tb +idle_frame=$side; then
        echo "FAIL: the idle bench passed with a $side frame in its window"
        status=1
        continue
    fi
    log=$work/fc_port_idle_tb_idle_frame=$side.log
    case $side in
        link) reason="fab_out_valid high in" ;;
        fabric) reason="frames sent on the link in the window" ;;
    esac
    if ! grep -q "^FIGURE idle_end_ns" "$log" || ! grep -q "$reason" "$log"; then
        echo "FAIL: the idle bench failed for another reason with a $side frame"
        tail -5 "$log"
        status=1
    fi
done
[ $status = 0 ] && echo "idle frame: both runs rejected as expected"
exit $status
