source [file dirname [info script]]/scan_clock.tcl

# PORT BUDGETS ON THE TREE

# The port delays count from the mean register clock arrival, which only exists once the tree
# is built, so the constraints are read again before any repair. The stock step has dropped
# SDC_FILE by now and cleared the propagated clocks with the new clock definitions.
set ::clock_tree_built 1
source $::env(FC_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
