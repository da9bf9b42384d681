#!/bin/bash
# Usage: scan_shift.sh SIMULATOR VIEWER LAYOUT [WORK_DIR]
# LAYOUT is a placed or routed DEF, or a netlist already written from one (.v).
set -u
sim=${1:?simulator command}
viewer=${2:?openroad command}
layout=${3:?DEF or netlist}
work=${4:-build/sims/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# NETLIST
case "$layout" in
    *.v) netlist=$layout ;;
    *)
        netlist=$work/fc_port.v
        FC_DEF=$layout FC_NETLIST=$netlist $viewer -no_splash -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
            || { echo "scan shift: FAIL, no netlist from $layout"; tail -5 "$work/netlist.log"; exit 1; }
        ;;
esac
[ -s "$netlist" ] || { echo "scan shift: FAIL, $netlist is missing"; exit 1; }

# RUN
list=$work/files.f
{
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$netlist"
    echo tb/scan_shift_tb.sv
} > "$list"
log=$work/scan_shift.log
$sim sim -f "$list" --top scan_shift_tb -nospecify -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 2 > "$log" 2>&1
code=$?
grep -E "^chain|scan cycles|^SCAN" "$log" | head -40
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$log" | tail -1)
if [ $code -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
    echo "scan shift: FAIL (exit $code)"
    exit 1
fi
echo "scan shift: PASS"
