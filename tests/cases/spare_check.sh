#!/bin/sh
# Usage: sh tests/cases/spare_check.sh "CHECK COMMAND" FINAL_DEF DONT_TOUCH_LIST WORK_DIR
# Three bad copies of a passing layout must each fail the spare check for their own fault: a
# spare input moved onto a released net, a spare output driving a released net, and a spare
# that the database leaves touchable.
set -u
check=$1
def=$2
touch_list=$3
work=$4
mkdir -p "$work"

expect_fail() {
    name=$1
    message=$2
    shift 2
    if $check "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL: the check passed the $name copy"
        exit 1
    fi
    grep -q -- "$message" "$work/$name.log" || { echo "FAIL: the $name copy failed for another reason"; tail -5 "$work/$name.log"; exit 1; }
    grep -m1 -- "$message" "$work/$name.log"
}

# INPUT ON A RELEASED NET
spare=spare_core_0_c01
net=$(awk '/^NETS/ {on = 1} on && /^    - / && / \( [^ ]+ [A-Z]+ \) \( [^ ]+ [A-Z]+ \) \+ USE SIGNAL/ && !/spare_/ {print $2; exit}' "$def")
[ -n "$net" ] || { echo "FAIL: no released net found to join"; exit 1; }
sed -e "s/ ( $spare A0 )//" -e "s/^    - $net (/    - $net ( $spare A0 ) (/" "$def" > "$work/input.def"
grep -q "^    - $net ( $spare A0 )" "$work/input.def" || { echo "FAIL: the input copy was not made"; exit 1; }
expect_fail input "$spare/A0 is on $net" "$work/input.def" --dont-touch "$touch_list"

# OUTPUT ON A RELEASED NET
sed -e "s/^    - $net (/    - $net ( ${spare} X ) (/" "$def" > "$work/output.def"
expect_fail output "$spare/X drives net $net" "$work/output.def" --dont-touch "$touch_list"

# TOUCHABLE SPARE
grep -v -x "cell spare_rx_0_c00" "$touch_list" > "$work/touch.txt"
expect_fail touch "spare_rx_0_c00 is not dont_touch" "$def" --dont-touch "$work/touch.txt"
echo "spare check: all three faults found"
