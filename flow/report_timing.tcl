source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(FC_STAGE)] ? $::env(FC_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# PARASITICS

# Placement and tree stages are timed on estimated wires, the global route on its guides, and
# the routed layout on extracted wires.
switch -glob $stage {
    3_* - 4_* { estimate_parasitics -placement }
    5_1_* { estimate_parasitics -global_routing }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/$stage.timing.spef
        read_spef $::env(RESULTS_DIR)/$stage.timing.spef
    }
}
if {![string match 3_* $stage]} { set_propagated_clock [all_clocks] }

# WORST PATH PER CLOCK

# Each clock's worst slack is the least of its groups: its own paths, recovery, and the crossing
# and input bounds that end on its registers.
set summary {}
set details {}
foreach clock {core_clk rx_clk tx_clk time_clk} {
    with_output_to_variable paths { report_checks -path_delay max -to [get_clocks $clock] -format full -digits 3 }
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $paths]
    set worst [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]
    lappend summary [format "%-10s %8.3f" $clock $worst]
    append details "=== $clock\n$paths\n"
}

with_output_to_variable totals {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_design_area
}
with_output_to_variable hold { report_checks -path_delay min -format full -digits 3 }

set report [open $::env(FC_TIMING_REPORT) w]
puts $report "clock      wns_ns"
puts $report [join $summary \n]
puts $report "\n=== totals\n$totals"
puts $report $details
puts $report "=== hold\n$hold"
close $report
