# ROUTED NETLIST AT ONE CORNER

# Parasitics are read ahead of the constraints, as sign-off does, so that port budgets that
# follow the tree see the extracted clock wires.
source [file dirname [info script]]/../flow/corner_libs.tcl
read_verilog $::env(FC_NETLIST)
link_design fc_port
read_spef $::env(FC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
