# BLOCK OR MODEL AT ONE CORNER

# The flat block is read from its routed netlist and parasitics. The model stands in a wrapper
# with the block's own ports, so that both are timed against the same outside constraints.
source [file dirname [info script]]/../flow/corner_libs.tcl
if {[info exists ::env(FC_MODEL)]} {
    read_liberty $::env(FC_MODEL)
    read_verilog $::env(FC_WRAPPER)
    link_design fc_port_chip
} else {
    read_verilog $::env(FC_NETLIST)
    link_design fc_port
    read_spef $::env(FC_SPEF)
}
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]

# SLACK AND ARRIVAL AT EACH PORT

proc worst {pin property side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    if {![llength $values]} { return INF }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
}

set out [open $::env(FC_PORT_TIMING) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$direction eq "output"} {
        set pin [sta::get_port_pin $port]
        set late [worst $pin arrival max]
        set early [worst $pin arrival min]
    } else {
        set late -
        set early -
    }
    puts $out [list $name $direction $setup $hold $late $early]
}
close $out
