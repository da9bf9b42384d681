name,figure,value
fc_port,bench_fabric_in_bits_per_cycle,64
fc_port,bench_fabric_out_bits_per_cycle,64
fc_port,bench_rx_line_rate_pct,100
fc_port,bench_tx_line_rate_pct,100
fc_port,cell_area_um2,1.34153e+06
fc_port,core_area_um2,5.12109e+06
fc_port,die_area_um2,5.21727e+06
fc_port,excepted_endpoints,1176
fc_port,exceptions,28
fc_port,hold_slack_ns,0.092243
fc_port,max_delays_ns,27.253
fc_port,period_ns,7.843
fc_port,power_mw,93.6612
fc_port,setup_slack_ns,0.116571
fc_port,synth_cells,60957
fc_port,timed_endpoints,59521
fc_port,wire_length_um,5.91363e+06
fc_port-eco,bench_fabric_in_bits_per_cycle,64
fc_port-eco,bench_fabric_out_bits_per_cycle,64
fc_port-eco,bench_rx_line_rate_pct,100
fc_port-eco,bench_tx_line_rate_pct,100
fc_port-eco,cell_area_um2,1.34429e+06
fc_port-eco,core_area_um2,5.12109e+06
fc_port-eco,die_area_um2,5.21727e+06
fc_port-eco,excepted_endpoints,1184
fc_port-eco,exceptions,28
fc_port-eco,hold_slack_ns,0.088073
fc_port-eco,max_delays_ns,27.253
fc_port-eco,period_ns,7.843
fc_port-eco,power_mw,93.8832
fc_port-eco,setup_slack_ns,0.167957
fc_port-eco,synth_cells,61028
fc_port-eco,timed_endpoints,59626
fc_port-eco,wire_length_um,5.97381e+06
