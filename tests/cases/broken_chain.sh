#!/bin/sh
# Usage: sh tests/cases/broken_chain.sh FINAL_DEF WORK_DIR
# Cuts the scan input of one flop in a copy of the final layout and expects the pin table script
# to refuse the layout, because that chain no longer reaches its scan_out pin.
set -u
final=$1
work=$2
mkdir -p "$work"
bad="$work/broken_chain.def"

sed '0,/ SCD )/s// SCX )/' "$final" > "$bad"
if cmp -s "$final" "$bad"; then
    echo "FAIL: no SCD connection was found in $final"
    exit 1
fi

python3 scripts/pin_tables.py "$bad" --run test --pins "$work/pins.rst" --chains "$work/chains.rst" \
    > "$work/broken_chain.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL: the pin table script passed a layout with a broken scan chain"
    exit 1
fi
if ! grep -q "forks or breaks" "$work/broken_chain.log"; then
    echo "FAIL: the pin table script failed for another reason"
    cat "$work/broken_chain.log"
    exit 1
fi
cat "$work/broken_chain.log"
echo "broken chain: rejected as expected"
