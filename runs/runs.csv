run,date,stage,wns_core_ns,wns_rx_ns,wns_tx_ns,wns_time_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
s01,2026-12-24,place,-3.210,2.077,1.742,2.118,-321.477,-0.633,,,1484049,,51.7,scratch top; no setup repair at placement; cells legalized up to 248 um out of halos
s02,2026-12-24,place,-3.528,3.079,1.857,2.459,-205.205,-0.610,,,,,,scratch top; setup repair after resizing; repair buffers over the spine moved up to 287 um
s03,2026-12-24,place,-1.532,,,,-187.864,-0.646,,,,,,scratch top; hard blockages over macros and halos
s04,2026-12-24,place,-1.081,2.919,1.834,3.212,-137.165,-0.631,,,1482998,,53.3,scratch top; second repair pass on legal placement; macro-bound core 3032 x 2162 um
r01,2026-12-24,place,0.363,2.423,1.876,1.942,0.000,-0.594,,,1179223,,48.6,first real RTL; NUM_QUEUES 16; 55623 synthesized cells
r02,2026-12-24,place,0.355,2.421,1.544,2.449,0.000,-0.641,,,1238905,68972,49.6,NUM_QUEUES 20; time window region; TopMetal1 pitch 37.8 um; cell-grid tracks
r03,2026-12-24,place,0.355,2.444,1.879,2.471,0.000,-0.622,,,1239497,69044,49.6,port buffers on test_mode and scan_en
r04,2026-12-24,place,0.347,2.427,1.577,2.241,0.000,-0.631,,,1242661,69523,49.6,port register strips along the east and west edges
r05,2026-12-24,place,0.347,2.212,1.641,2.508,0.000,-0.599,0,,1247749,69946,49.7,Metal5 core straps joined to TopMetal1 only; TopMetal1 pitch 25.2 um; overflow from a global route with clock nets held out
r06,2026-12-24,place,0.346,2.231,1.371,2.304,0.000,-0.602,,,1253473,70520,49.8,RTL with later out_queue and sched_walk edits; 60453 synthesized cells; flow unchanged from r05
