# CLOCKS

# Each unit is built alone with the period of its domain. unit_clocks lists PORT:PERIOD.
set clock_ports {}
foreach entry $unit_clocks {
    lassign [split $entry :] port period
    create_clock -name $port -period $period [get_ports $port]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $port]
    lappend clock_ports $port
}
set_clock_uncertainty -hold 0.050 [all_clocks]

# A unit with two clocks crosses between them only through its own synchronizers.
if {[llength $clock_ports] > 1} {
    set_clock_groups -asynchronous {*}[lmap port $clock_ports { list -group [get_clocks $port] }]
}

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORTS

# A unit's inputs and outputs meet registers of the neighbouring units, or synchronizers, so each
# side gets 30% of the first clock's period.
lassign [split [lindex $unit_clocks 0] :] first_port first_period
set data_inputs [delete_from_list [all_inputs] [get_ports $clock_ports]]
set_input_delay [expr {0.3 * $first_period}] -clock [get_clocks $first_port] $data_inputs
set_output_delay [expr {0.3 * $first_period}] -clock [get_clocks $first_port] [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
