#!/bin/sh
# Usage: sh tools/equiv.sh NETLIST WORK_DIR THREADS RTL_FILES..
set -eu
netlist=$(realpath "$1")
threads=$3
root=$(pwd)
# eqcheck refuses a path through a symbolic link, and inputs in its own folder.
work=$(realpath -m "$2")
shift 3
rtl=""
for file in "$@"; do rtl="$rtl $(realpath "$file")"; done

lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="$lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    libraries="$libraries $sram_dir/${macro}_typ_1p20V_25C.lib"
done

rm -rf "$work"
mkdir -p "$work/inputs"

# REFERENCE

# Scan is stitched in the layout only, so scan_out leaves the reference and becomes an inner
# net of the netlist copy. scan_en is held at 0 in the job.
lib_options=""
for library in $libraries; do lib_options="$lib_options --lib $library"; done
gatesyn ref --top fc_port $lib_options --remove-port scan_out -o "$work/inputs/ref.v" $rtl \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

sed -e '/^ *scan_out,$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' "$netlist" > "$work/inputs/fc_port.v"
if grep -q '^ *output .*scan_out' "$work/inputs/fc_port.v" || ! grep -q 'wire \[7:0\] scan_out;' "$work/inputs/fc_port.v"; then
    echo "FAIL: scan_out could not be taken off the netlist copy"
    exit 1
fi

# JOB

list=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
sed -e "s|LIBRARIES|$list|" -e "s|THREADS|$threads|" "$root/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "FAIL: equivalence ended with exit code $status (see $work/run.log)"
    exit 1
fi
echo "equivalence: the netlist matches the RTL"
