#!/bin/sh
# Usage: sh scripts/compare_models.sh STA NETLIST SPEF VIEWS_DIR WORK_DIR
set -u
sta=$1
netlist=$2
spef=$3
views=$4
work=$5
. scripts/sessions.sh
mkdir -p "$work"

# OUTSIDE CONSTRAINTS AND WRAPPER

# The budgets count from the clock ports here, since the model has no registers to refer to.
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$views/fc_port_func.sdc" > "$work/outside.sdc"
if grep -q reference_pin "$work/outside.sdc"; then
    echo "FAIL: a reference register is left in $work/outside.sdc"
    exit 1
fi
tclsh scripts/write_wrapper.tcl "$netlist" "$work/fc_port_chip.v" || exit 1

# FLAT BLOCK AND MODEL AT EACH CORNER

for corner in slow typ fast; do
    queue "$work/flat_$corner.log" env FC_CORNER=$corner FC_NETLIST="$netlist" FC_SPEF="$spef" \
        FC_SDC="$work/outside.sdc" FC_PORT_TIMING="$work/flat_$corner.txt" \
        timeout 1200 "$sta" -no_splash -exit scripts/port_timing.tcl
    queue "$work/model_$corner.log" env FC_CORNER=$corner FC_MODEL="$views/fc_port_$corner.lib" \
        FC_WRAPPER="$work/fc_port_chip.v" FC_SDC="$work/outside.sdc" FC_PORT_TIMING="$work/model_$corner.txt" \
        timeout 1200 "$sta" -no_splash -exit scripts/port_timing.tcl
done
wait_all || exit 1

tclsh scripts/compare_models.tcl "$work" slow typ fast > "$work/compare.rst" || exit 1
cat "$work/compare.rst"
