#!/bin/sh
# Usage: sh tests/cases/port_faults.sh SIMULATOR WORK_DIR PATCH... -- CASE...
# Builds a copy of the RTL with the given patches (every patch of release 2.0 but one or more of its mends)
# and runs each directed case of the port faults on it. A CASE is FILE:TOP:NAME. Every case must
# end in BENCH FAIL on that copy, since each shows a fault that the mends remove; a case that
# passes there, or a run that ends without a bench verdict, fails this check.
set -u
sim=$1
work=$2
shift 2
rm -rf "$work" && mkdir -p "$work/src"

# UNMENDED COPY
cp -r rtl tb "$work/src/"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    patch -s -p1 -d "$work/src" < "$1" || { echo "FAIL: patch $1 does not apply"; exit 1; }
    shift
done
[ $# -gt 0 ] && shift
if [ $# -eq 0 ]; then
    echo "FAIL: no case given"
    exit 1
fi

# CASES
status=0
for entry in "$@"; do
    file=${entry%%:*}
    rest=${entry#*:}
    top=${rest%%:*}
    name=${rest#*:}
    bash tools/bench_file.sh "$sim" "$work/src/rtl" "$work/$name" "$file" "$top" "+case=$name" > "$work/$name.txt"
    code=$?
    log=$work/$name/${top}_case=$name.log
    if [ $code -eq 0 ]; then
        echo "$name: FAIL (passed on the RTL without the mends)"
        status=1
    elif grep -q "^BENCH FAIL" "$log"; then
        echo "$name: fails without the mends, as expected ($(grep -m1 '^BENCH FAIL' "$log"))"
    else
        echo "$name: FAIL (no bench verdict without the mends)"
        tail -3 "$log"
        status=1
    fi
done
exit $status
