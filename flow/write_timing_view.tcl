source [file dirname [info script]]/read_corner.tcl

# TIMING MODEL

# The model carries the tree's own delay, so the source latency is cleared first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fc_port_$corner $::env(FC_VIEW_LIB)

# ABSTRACT

if {[info exists ::env(FC_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FC_VIEW_LEF)
}
