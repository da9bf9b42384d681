# Usage: gatesyn tools/rev2_unit_synth.tcl OUT_DIR SDC THREADS MODULE PARAMETERS CLOCKS UNGATED RTL_FILES..
# PARAMETERS is NAME=VALUE,.. or -, CLOCKS is PORT:PERIOD,.., UNGATED is REGISTER,.. or -
lassign $argv out_dir sdc_file threads module parameters clocks ungated
set rtl_files [lrange $argv 7 end]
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
# The gates are the scan-enabled ones, whose test enable the floorplan hook joins to scan_en.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# REGISTERS

# The same register policy as the release script, so that every register keeps its RTL name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# UNIT

set parameter_options {}
if {$parameters ne "-"} {
    foreach parameter [split $parameters ,] { lappend parameter_options -parameter $parameter }
}
read_rtl {*}$parameter_options -top $module {*}$rtl_files

# The unit constraints read the clock ports and periods from unit_clocks.
set unit_clocks [split $clocks ,]
read_sdc $sdc_file

# CLOCK GATES

# A gate drives its bank straight, as a leaf of the tree, so it holds 8 bits at most (the
# fanout limit), and every gated bank is then as deep in the tree as an ungated one.
set ungated_registers {}
if {$ungated ne "-"} {
    foreach register [split $ungated ,] { lappend ungated_registers ${register}* }
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except $ungated_registers

synthesize -stages $out_dir/stages

# RESULTS

write_netlist -flat -paths $out_dir/$module.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt

# The top instantiates the unit with its parameters, so the netlist module declares them again.
if {$parameters ne "-"} {
    set netlist [open $out_dir/$module.v]
    set text [read $netlist]
    close $netlist
    set declarations ""
    foreach parameter [split $parameters ,] {
        lassign [split $parameter =] name value
        append declarations "  parameter $name = $value;\n"
    }
    set header_end [expr {[string first ");" $text [string first "module $module" $text]] + 3}]
    set netlist [open $out_dir/$module.v w]
    puts -nonewline $netlist "[string range $text 0 [expr {$header_end - 1}]]$declarations[string range $text $header_end end]"
    close $netlist
}
