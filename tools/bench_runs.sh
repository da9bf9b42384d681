#!/bin/bash
# Usage: bench_runs.sh SIMULATOR DESIGN TB_DIR WORK_DIR TEST SEEDS [PLUSARGS]
# DESIGN is an RTL folder or a netlist (.v), which runs from unknown states with the kit's cell
# models. Four runs go side by side, each on one thread. Every log is left in WORK_DIR/TEST_N.log
# and each run's verdict line is printed, for the caller to judge.
set -u
sim=${1:?simulator command}
design=${2:?RTL folder or netlist}
tb=${3:?testbench folder}
work=${4:?work folder}
test=${5:?test name}
seeds=${6:?seeds}
plusargs=${7:-}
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
    if [ -d "$design" ]; then ls "$design"/*.v; else echo "$design"; fi
    echo "$tb/fc_port_model.sv"
    echo "$tb/fc_port_tb.sv"
} > "$list"

# RUNS
run_seed() {
    local seed=$1
    local log=$work/${test}_$seed.log
    $sim sim -f "$list" --top fc_port_tb -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
        --seed "$seed" --threads 1 +test=$test +seed=$seed +period_ns=7.843 $plusargs > "$log" 2>&1
    echo "exit $?" >> "$log"
}
running=0
for seed in $seeds; do
    run_seed "$seed" &
    running=$((running + 1))
    if [ $running -ge 4 ]; then wait -n; running=$((running - 1)); fi
done
wait

for seed in $seeds; do
    log=$work/${test}_$seed.log
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    echo "$test seed $seed: ${verdict:-no verdict} ($(tail -1 "$log"))"
done
