# CLOCKS

create_clock -name core_clk -period 7.843 [get_ports core_clk]
create_clock -name rx_clk -period 9.410 [get_ports rx_clk]
create_clock -name tx_clk -period 9.410 [get_ports tx_clk]
create_clock -name time_clk -period 10.000 [get_ports time_clk]

set_clock_uncertainty -setup 0.236 [get_clocks core_clk]
set_clock_uncertainty -setup 0.283 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 0.300 [get_clocks time_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE

# Functional mode: every root mux selects its functional clock and every scan flop loads D.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan enable is held inactive, so no SCD path is timed.
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CORE_CLK: CROSSBAR

source /opt/signoff/sdc.tcl
set fabric_inputs [get_ports {fab_in_data[*] fab_in_be[*] fab_in_sof fab_in_eof fab_in_qid[*] fab_in_valid fab_out_credit}]
set fabric_outputs [get_ports {fab_out_data[*] fab_out_be[*] fab_out_sof fab_out_eof fab_out_qid[*] fab_out_valid fab_in_credit fab_ready}]
set core_registers [at_mean_arrival core_clk]
set_input_delay {*}$core_registers -max 5.1 $fabric_inputs
set_input_delay {*}$core_registers -min 0.0 $fabric_inputs
set_output_delay {*}$core_registers -max 5.1 $fabric_outputs
set_output_delay {*}$core_registers -min 0.0 $fabric_outputs

# RX_CLK: PCS RECEIVE

set pcs_receive [get_ports {rx_data[*] rx_k[*] rx_cv}]
set_input_delay -clock rx_clk -max 3.8 $pcs_receive
set_input_delay -clock rx_clk -min 0.0 $pcs_receive

# TX_CLK: PCS TRANSMIT

set pcs_transmit [get_ports {tx_data[*] tx_k[*]}]
set_output_delay -clock tx_clk -max 3.8 $pcs_transmit
set_output_delay -clock tx_clk -min 0.0 $pcs_transmit

# TIME_CLK: SYNC MASTER

set sync_inputs [get_ports {sync_corr_valid sync_corr[*] sync_cycle_start}]
set sync_outputs [get_ports {sync_rec_valid sync_rec_tx sync_rec_time[*] sync_rec_id[*]}]
set_input_delay -clock time_clk -max 4.5 $sync_inputs
set_input_delay -clock time_clk -min 0.0 $sync_inputs
set_output_delay -clock time_clk -max 4.5 $sync_outputs
set_output_delay -clock time_clk -min 0.0 $sync_outputs

# TIME_CLK: ASYNCHRONOUS CONTROL INPUTS

set control_inputs [get_ports {por_n port_en rx_los}]
# por_n, port_en and rx_los have no phase to any clock and enter through sync_cell or reset_sync in the
# time domain. One time_clk period bounds the wire into the first stage, and hold has no meaning there.
# The half-period budget of a port without one of its own gives them a launch clock, so that the
# bound has an endpoint check. The bound, not the budget, decides their setup.
set control_registers [at_mean_arrival time_clk]
set_input_delay {*}$control_registers -max 5.0 $control_inputs
set_input_delay {*}$control_registers -min 0.0 $control_inputs
set_max_delay 10.000 -ignore_clock_latency -from $control_inputs
set_false_path -hold -from $control_inputs

# TEST PORTS

# In this mode scan_en blocks scan_in at every SCD pin, and scan_out carries the last register of
# its chain. Each pair gets half a period of its chain's clock (chains 0 to 4 core, 5 rx, 6 tx,
# 7 time) from the mean register clock, which is the budget of a port without one of its own.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_registers -max 3.922 $core_scan_ports
set_input_delay {*}$core_registers -min 0.0 $core_scan_ports
set_output_delay {*}$core_registers -max 3.922 $core_scan_outputs
set_output_delay {*}$core_registers -min 0.0 $core_scan_outputs
set receive_registers [at_mean_arrival rx_clk]
set_input_delay {*}$receive_registers -max 4.705 [get_ports {scan_in[5]}]
set_input_delay {*}$receive_registers -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$receive_registers -max 4.705 [get_ports {scan_out[5]}]
set_output_delay {*}$receive_registers -min 0.0 [get_ports {scan_out[5]}]
set transmit_registers [at_mean_arrival tx_clk]
set_input_delay {*}$transmit_registers -max 4.705 [get_ports {scan_in[6]}]
set_input_delay {*}$transmit_registers -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$transmit_registers -max 4.705 [get_ports {scan_out[6]}]
set_output_delay {*}$transmit_registers -min 0.0 [get_ports {scan_out[6]}]
set time_registers [at_mean_arrival time_clk]
set_input_delay {*}$time_registers -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$time_registers -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$time_registers -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$time_registers -min 0.0 [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS

# Each crossing goes through a synchronizer or a handshake with held data, so only its wire and logic
# delay matter. Each pair is bounded by one period of its faster clock, and its hold check is dropped.
# Nothing crosses from tx_clk to rx_clk, so that pair has no bound.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]  ;# freed ingress space, status reads
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]  ;# committed frames, R_RDY received, status answers
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]  ;# elastic buffer write pointer, status reads
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]  ;# elastic buffer read pointer, status answers
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks time_clk]  ;# status answers, stop handshakes
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks time_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks time_clk] -to [get_clocks core_clk]  ;# tick count, cycle start, resets, gate enable
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks core_clk]
set_max_delay 9.410 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]  ;# R_RDY to send
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_max_delay 9.410 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks time_clk]  ;# sync frame arrival, link reset, activity
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks time_clk]
set_max_delay 9.410 -ignore_clock_latency -from [get_clocks time_clk] -to [get_clocks rx_clk]  ;# tick count, arrival acknowledge, resets
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks rx_clk]
set_max_delay 9.410 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks time_clk]  ;# one-step time request
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks time_clk]
set_max_delay 9.410 -ignore_clock_latency -from [get_clocks time_clk] -to [get_clocks tx_clk]  ;# one-step time value, resets, gate enable
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks tx_clk]
