source [file dirname [info script]]/read_netlist.tcl

# MEAN ARRIVAL AND EACH REGISTER'S OWN

# The budgets of the source constraints count from the register nearest the mean arrival at
# the corner of the session. Every candidate is listed with its latency, so that the views can
# name one register that serves at every corner.
set handle [open $::env(FC_SDC)]
set clocks [lsort -unique [lmap {call clock} [regexp -all -inline {at_mean_arrival\s+([\w.]+)} [read $handle]] { set clock }]]
close $handle
set out [open $::env(FC_ARRIVALS) w]
foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} { error "$clock: expected one corner, found [dict size $means]" }
    puts $out [format "mean %s %.6f" $name [sta::time_sta_ui [lindex [dict values $means] 0]]]
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        puts $out [format "pin %s %s %.6f" $name [get_full_name $pin] [sta::time_sta_ui [lindex [dict values [dict get $rising $name]] 0]]]
    }
}
close $out
