# Usage: gatesyn tools/rev2_synth.tcl OUT_DIR SDC THREADS FILES..
# FILES are the top's own RTL and the gated netlists of its units from rev2_unit_synth.tcl.
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# LIBRARIES

# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

set_thread_count $threads

# Scan flops are swapped in after the floorplan, so synthesis maps to their plain twins only.
# The units' clock gates are kept as they come.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# REGISTERS

# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the
# equivalence and RTL checks can pair every register of the netlist with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the names only, so that cells can be counted and placed by unit.
set_keep_hierarchy -all -across

# DESIGN

read_rtl -top fc_port {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# RESULTS

write_netlist -flat -paths $out_dir/fc_port.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
