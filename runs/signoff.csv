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
fc_port_eco1,bench_fabric_in_bits_per_cycle,64
fc_port_eco1,bench_fabric_out_bits_per_cycle,64
fc_port_eco1,bench_rx_line_rate_pct,100
fc_port_eco1,bench_tx_line_rate_pct,100
fc_port_eco1,cell_area_um2,1.34419e+06
fc_port_eco1,core_area_um2,5.12109e+06
fc_port_eco1,die_area_um2,5.21727e+06
fc_port_eco1,excepted_endpoints,1184
fc_port_eco1,exceptions,28
fc_port_eco1,hold_slack_ns,0.052506
fc_port_eco1,max_delays_ns,27.253
fc_port_eco1,period_ns,7.843
fc_port_eco1,power_mw,93.8811
fc_port_eco1,setup_slack_ns,0.116639
fc_port_eco1,synth_cells,61028
fc_port_eco1,timed_endpoints,59626
fc_port_eco1,wire_length_um,5.97077e+06
fc_port_eco2,bench_fabric_in_bits_per_cycle,64
fc_port_eco2,bench_fabric_out_bits_per_cycle,64
fc_port_eco2,bench_rx_line_rate_pct,100
fc_port_eco2,bench_tx_line_rate_pct,100
fc_port_eco2,cell_area_um2,1.35668e+06
fc_port_eco2,core_area_um2,5.12109e+06
fc_port_eco2,die_area_um2,5.21727e+06
fc_port_eco2,excepted_endpoints,1184
fc_port_eco2,exceptions,28
fc_port_eco2,hold_slack_ns,0.052512
fc_port_eco2,max_delays_ns,27.253
fc_port_eco2,period_ns,7.843
fc_port_eco2,power_mw,93.8829
fc_port_eco2,setup_slack_ns,0.116636
fc_port_eco2,synth_cells,61028
fc_port_eco2,timed_endpoints,59626
fc_port_eco2,wire_length_um,5.97421e+06
fc_port_eco3,bench_fabric_in_bits_per_cycle,64
fc_port_eco3,bench_fabric_out_bits_per_cycle,64
fc_port_eco3,bench_rx_line_rate_pct,100
fc_port_eco3,bench_tx_line_rate_pct,100
fc_port_eco3,cell_area_um2,1.35668e+06
fc_port_eco3,core_area_um2,5.12109e+06
fc_port_eco3,die_area_um2,5.21727e+06
fc_port_eco3,excepted_endpoints,1252
fc_port_eco3,exceptions,28
fc_port_eco3,hold_slack_ns,0.053022
fc_port_eco3,max_delays_ns,27.253
fc_port_eco3,period_ns,7.843
fc_port_eco3,power_mw,93.9558
fc_port_eco3,setup_slack_ns,0.092649
fc_port_eco3,synth_cells,60813
fc_port_eco3,timed_endpoints,59682
fc_port_eco3,wire_length_um,5.98824e+06
fc_port_rev2,bench_fabric_in_bits_per_cycle,64
fc_port_rev2,bench_fabric_out_bits_per_cycle,64
fc_port_rev2,bench_rx_line_rate_pct,100
fc_port_rev2,bench_tx_line_rate_pct,100
fc_port_rev2,cell_area_um2,1.30259e+06
fc_port_rev2,core_area_um2,5.12109e+06
fc_port_rev2,die_area_um2,5.21727e+06
fc_port_rev2,excepted_endpoints,1280
fc_port_rev2,exceptions,28
fc_port_rev2,hold_slack_ns,0.063712
fc_port_rev2,max_delays_ns,27.253
fc_port_rev2,period_ns,7.843
fc_port_rev2,power_mw,64.6056
fc_port_rev2,setup_slack_ns,0.186525
fc_port_rev2,synth_cells,48809
fc_port_rev2,timed_endpoints,61755
fc_port_rev2,wire_length_um,5.87636e+06
