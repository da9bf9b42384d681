#!/bin/bash
# Usage: tools/bench_file.sh SIMULATOR DESIGN WORK_DIR TEST_FILE TOP [PLUSARGS]
# DESIGN is an RTL folder or a netlist (.v), which runs with the kit's cell models. The run passes
# only when the simulator ends with BENCH PASS as the last line of its output and reports no failure.
set -u
sim=${1:?simulator command}
design=${2:?RTL folder or netlist}
work=${3:?work folder}
test=${4:?bench file}
top=${5:?top module}
plusargs=${6:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

if [ ! -e "$design" ] || [ ! -f "$test" ]; then
    echo "$top: FAIL (missing $design or $test)"
    exit 1
fi

# FILE LIST
list=$work/$top.f
{
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if [ -d "$design" ]; then ls "$design"/*.v; else echo "$design"; fi
    echo "$test"
} > "$list"

# RUN
name=$top
[ -n "$plusargs" ] && name=${top}_$(printf '%s' "$plusargs" | tr -cs 'A-Za-z0-9=' '_' | sed 's/^_*//;s/_*$//')
log=$work/$name.log
start=$(date +%s.%N)
$sim sim -f "$list" --top "$top" -I "$(dirname "$test")" -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
    --seed 1 --threads 1 $plusargs +period_ns=7.843 > "$log" 2>&1
code=$?
wall=$(echo "$(date +%s.%N) - $start" | bc)
echo "exit $code" >> "$log"

# VERDICT
last=$(grep -v '^exit ' "$log" | grep -v '^poppy: warning' | tail -1)
if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|\\\$error|[Aa]ssertion.*fail|^%Error" "$log"; then
    printf '%s: PASS (%.1f s, %s)\n' "$name" "$wall" "$log"
    exit 0
fi
printf '%s: FAIL (%.1f s, exit %d, last line "%s", %s)\n' "$name" "$wall" "$code" "$last" "$log"
grep -m5 "BENCH FAIL" "$log"
exit 1
