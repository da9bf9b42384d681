source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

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

set report [open $::env(FC_TIMING_REPORT) w]
puts $report "clock      wns_ns"
puts $report [join $summary \n]
puts $report "\n=== totals\n$totals"
puts $report $details
close $report
