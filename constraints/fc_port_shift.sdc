# CLOCKS

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE

# Shift mode: every root mux selects scan_clk and the root gates are transparent, so scan_clk alone
# reaches every register. The functional clock ports carry no clock here.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads SCD, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN_CLK: TESTER

# The tester budgets count from the mean scan_clk arrival at the registers, as the crossbar's do
# in func, because scan_clk reaches the registers only through the domain trees.
source /opt/signoff/sdc.tcl
set tester_inputs [delete_from_list [all_inputs] [get_ports {scan_clk test_mode scan_en}]]
set tester_registers [at_mean_arrival scan_clk]
set_input_delay {*}$tester_registers -max 10.0 $tester_inputs
set_input_delay {*}$tester_registers -min 0.0 $tester_inputs
set_output_delay {*}$tester_registers -max 10.0 [all_outputs]
set_output_delay {*}$tester_registers -min 0.0 [all_outputs]
