#!/bin/bash
# Usage: sim_four_state.sh SIMULATOR [RTL_DIR] [WORK_DIR] [TB_DIR]
set -u
sim=${1:?simulator command}
rtl=${2:-rtl}
work=${3:-build/sims/four_state}
tb=${4:-tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# FILE LIST
list=$work/files.f
{
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    ls "$rtl"/*.v
    echo "$tb/fc_port_model.sv"
    echo "$tb/fc_port_tb.sv"
} > "$list"

# RUNS
# Registers start unknown, so any control output that no reset reaches shows as X.
status=0
for test in delimiters config; do
    log=$work/$test.log
    $sim sim -f "$list" --top fc_port_tb -nospecify -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 2 \
        +test=$test +seed=1 +period_ns=7.843 > "$log" 2>&1
    code=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        echo "four-state $test: FAIL (exit $code)"
        grep -m5 -E "BENCH FAIL|ERROR" "$log"
        status=1
    else
        echo "four-state $test: PASS"
    fi
done
exit $status
