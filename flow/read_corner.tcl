# DESIGN AT ONE CORNER

# Each corner is read in a session of its own, because with several corners loaded the clock
# latencies and the clock-to-output delays of the models mix them.
source [file dirname [info script]]/corner_libs.tcl
read_db $::env(FC_ODB)
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FC_SPEF)
