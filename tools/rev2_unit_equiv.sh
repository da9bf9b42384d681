#!/bin/sh
# Usage: sh tools/rev2_unit_equiv.sh UNIT_DIR MODULE PARAMETERS CLOCKS WORK_DIR THREADS RTL_FILES..
# Proves one unit's gated netlist equal to its RTL, with the unit's own synthesis stages as hints.
set -eu
unit_dir=$(realpath "$1")
module=$2
parameters=$3
clocks=$4
work=$(realpath -m "$5")
threads=$6
shift 6
rtl=""
for file in "$@"; do rtl="$rtl $(realpath "$file")"; done
library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="$library"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    libraries="$libraries $sram_dir/${macro}_typ_1p20V_25C.lib"
done

rm -rf "$work"
mkdir -p "$work/inputs" "$work/source"

# REFERENCE

# The unit is compared as the top instantiates it, so its parameters take the top's values.
sources=""
for file in $rtl; do
    copy=$work/source/$(basename "$file")
    cp "$file" "$copy"
    if [ "$parameters" != "-" ]; then
        for parameter in $(echo "$parameters" | tr ',' ' '); do
            name=${parameter%%=*}
            value=${parameter#*=}
            sed -i "s/^\( *parameter *$name *= *\)[^ ,;)]*/\1$value/" "$copy"
        done
    fi
    sources="$sources $copy"
done
lib_options=""
for lib in $libraries; do lib_options="$lib_options --lib $lib"; done
gatesyn ref --top "$module" $lib_options -o "$work/inputs/ref.v" $sources > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# The netlist declares the parameters for the top's instance, which the checker does not read.
grep -v '^  parameter ' "$unit_dir/$module.v" > "$work/inputs/$module.v"
cp -r "$unit_dir/stages" "$work/inputs/stages"

# JOB

list=$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(echo "$clocks" | tr ',' '\n' | sed 's/:.*//' | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/$module.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | tail -1
if [ $status -ne 0 ]; then
    echo "FAIL: equivalence of $module ended with exit code $status (see $work/run.log)"
    exit 1
fi
echo "equivalence: the gated netlist of $module matches its RTL"
