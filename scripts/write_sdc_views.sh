#!/bin/sh
# Usage: sh scripts/write_sdc_views.sh STA NETLIST SPEF VIEWS_DIR WORK_DIR
set -u
sta=$1
netlist=$2
spef=$3
views=$4
work=$5
. scripts/sessions.sh
mkdir -p "$views" "$work"

# ARRIVALS AT EACH MODE AND CORNER

for mode in func shift; do
    for corner in slow typ fast; do
        queue "$work/arrivals_${mode}_$corner.log" env FC_CORNER=$corner FC_NETLIST="$netlist" FC_SPEF="$spef" \
            FC_SDC=constraints/fc_port_$mode.sdc FC_ARRIVALS="$work/arrivals_${mode}_$corner.txt" \
            timeout 1200 "$sta" -no_splash -exit scripts/clock_arrivals.tcl
    done
done
wait_all || exit 1

# CONSTRAINTS OF EACH MODE

status=0
for mode in func shift; do
    tclsh scripts/write_sdc_view.tcl constraints/fc_port_$mode.sdc "$views/fc_port_$mode.sdc" \
        "$work/arrivals_${mode}_slow.txt" "$work/arrivals_${mode}_typ.txt" "$work/arrivals_${mode}_fast.txt" || status=1
done
exit $status
