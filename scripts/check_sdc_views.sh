#!/bin/sh
# Usage: sh scripts/check_sdc_views.sh STA NETLIST SPEF VIEWS_DIR WORK_DIR
set -u
sta=$1
netlist=$2
spef=$3
views=$4
work=$5
. scripts/sessions.sh
mkdir -p "$work"

# SLACKS UNDER THE SOURCE AND THE WRITTEN CONSTRAINTS

# The written constraints are timed in a plain session, which stops if they still name the
# sign-off command's files or if its helper is defined.
for mode in func shift; do
    for corner in slow typ fast; do
        queue "$work/source_${mode}_$corner.log" env FC_CORNER=$corner FC_NETLIST="$netlist" FC_SPEF="$spef" \
            FC_SDC=constraints/fc_port_$mode.sdc FC_SLACKS="$work/source_${mode}_$corner.txt" \
            timeout 1200 "$sta" -no_splash -exit scripts/endpoint_slacks.tcl
        queue "$work/written_${mode}_$corner.log" env FC_CORNER=$corner FC_NETLIST="$netlist" FC_SPEF="$spef" \
            FC_SDC="$views/fc_port_$mode.sdc" FC_PLAIN=1 FC_SLACKS="$work/written_${mode}_$corner.txt" \
            timeout 1200 "$sta" -no_splash -exit scripts/endpoint_slacks.tcl
    done
    wait_all || exit 1
done

# SAME ENDPOINTS, SAME SLACK

status=0
for mode in func shift; do
    for corner in slow typ fast; do
        tclsh scripts/compare_slacks.tcl "$work/source_${mode}_$corner.txt" "$work/written_${mode}_$corner.txt" \
            "$mode $corner" || status=1
    done
done
exit $status
