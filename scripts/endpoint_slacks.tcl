# A plain session must time the written constraints without the sign-off command's helper.
if {[info exists ::env(FC_PLAIN)]} {
    set handle [open $::env(FC_SDC)]
    set text [read $handle]
    close $handle
    if {[string match */signoff/* $text]} { error "$::env(FC_SDC) still names the sign-off command's files" }
}

source [file dirname [info script]]/read_netlist.tcl

if {[info exists ::env(FC_PLAIN)] && [info commands at_mean_arrival] ne ""} {
    error "at_mean_arrival is defined in a plain session"
}

# SLACK AT EVERY ENDPOINT

set out [open $::env(FC_SLACKS) w]
set timed 0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%s %s %s" [get_full_name $pin] $setup $hold]
    incr timed
}
close $out
puts "endpoints: $timed"
