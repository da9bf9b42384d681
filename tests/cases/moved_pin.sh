#!/bin/sh
# Usage: sh tests/cases/moved_pin.sh LEF DEF GDS WORK_DIR
# Moves core_clk by 1 um in one copy of the abstract and drops the Metal4 obstruction in
# another, and expects the abstract check to reject each for that reason.
set -u
lef=$1
def=$2
gds=$3
work=$4
mkdir -p "$work"
status=0

expect() {
    name=$1
    message=$2
    if cmp -s "$lef" "$work/$name.lef"; then
        echo "FAIL: $name: the copy of the abstract was not changed"
        status=1
        return
    fi
    if ${PYTHON_EXE:-python3} scripts/check_abstract.py "$work/$name.lef" "$def" "$gds" > "$work/$name.log" 2>&1; then
        echo "FAIL: $name: the abstract check passed it"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "FAIL: $name: the abstract check failed for another reason"
        grep FAIL "$work/$name.log"
        status=1
    else
        grep FAIL "$work/$name.log"
        echo "$name: rejected as expected"
    fi
}

awk '/^  PIN core_clk$/ { pin = 1 } pin && /^ *RECT / { $3 += 1; $5 += 1; $0 = "        " $0; pin = 0 } { print }' \
    "$lef" > "$work/moved_pin.lef"
expect moved_pin "FAIL: pin core_clk on Metal3"

awk '/^  OBS$/ { obs = 1 } obs && /LAYER Metal4 ;/ { getline; next } { print }' "$lef" > "$work/dropped_obstruction.lef"
expect dropped_obstruction "FAIL: the layout draws on Metal4 and the abstract has no obstruction there"
exit $status
