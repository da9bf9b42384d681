run,date,stage,wns_core_ns,wns_rx_ns,wns_tx_ns,wns_time_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
r01,2026-12-24,place,0.363,2.423,1.876,1.942,0.000,-0.594,,,1179223,,48.6,first real RTL; NUM_QUEUES 16; 55623 synthesized cells
r02,2026-12-24,place,0.355,2.421,1.544,2.449,0.000,-0.641,,,1238905,68972,49.6,NUM_QUEUES 20; time window region; TopMetal1 pitch 37.8 um; cell-grid tracks
r03,2026-12-24,place,0.355,2.444,1.879,2.471,0.000,-0.622,,,1239497,69044,49.6,port buffers on test_mode and scan_en
r04,2026-12-24,place,0.347,2.427,1.577,2.241,0.000,-0.631,,,1242661,69523,49.6,port register strips along the east and west edges
r05,2026-12-24,place,0.347,2.212,1.641,2.508,0.000,-0.599,0,,1247749,69946,49.7,Metal5 core straps joined to TopMetal1 only; TopMetal1 pitch 25.2 um; overflow from a global route with clock nets held out
r06,2026-12-24,place,0.346,2.231,1.371,2.304,0.000,-0.602,,,1253473,70520,49.8,RTL with later out_queue and sched_walk edits; 60453 synthesized cells; flow unchanged from r05
r07,2026-12-24,cts,0.271,2.737,1.882,2.602,0.000,0.100,,,1268380,,50.0,first clock trees; 8 sinks a leaf; skew bound 0.35 ns; SDC read again before repair; estimated wires
r07,2026-12-24,grt,0.054,1.284,1.314,2.583,0.000,0.097,0,,1323042,,51.0,4671 antenna diodes at SRAM pins; 5 gcell edges over derated capacity with free tracks
r07,2026-12-24,route,0.329,2.461,1.899,3.246,0.000,-0.679,0,0,1323069,,51.0,flow report on extracted wires; hold into SRAM data pins
r08,2026-12-24,route,0.329,2.461,1.899,3.246,0.000,-0.679,0,0,1326764,82588,51.0,repair on extracted wires after routing (467 hold buffers); flow report still shows the SRAM hold path
r08,2026-12-24,signoff,-0.077,1.366,1.856,2.785,-0.077,-5.216,0,0,1348900,82588,51.2,first whole sign-off; SIGNOFF FAIL; drc lvs routing ir pass; shift hold and port skew from the scan_clk net; rtl older than the layout
r09,2026-12-24,grt,0.179,-0.662,1.879,2.446,,0.092,0,,,,,ci-flow on the RTL of 11:38 with setup margin 0.1 ns and slew and load margins of 10%; stopped by the global-route check; rx_clk latency 3.4 to 3.8 ns at global route against 1.3 to 1.5 ns after the tree
r10,2026-12-24,grt,0.084,0.767,1.797,2.437,0.000,0.094,0,,,,51.0,current RTL; flow unchanged from r08; first CI flow through routing found the equivalence job unparsed and the routed reports timed without extraction
r11,2026-12-24,route,0.225,-1.137,1.797,2.462,-37.993,0.237,0,0,,,51.0,scan_clk trunk from the east edge; routed checks on extracted wires; rx input hold over-repaired at global route (12 delay cells on rx_k[3]); shift hold -0.151 fast
r12,2026-12-24,grt,-0.810,-1.613,1.639,2.506,,-0.904,0,,,,51.0,no repair on global-route parasitics; this estimate reads the rx tree 1.8 times slower than extraction
r12,2026-12-24,route,0.254,2.093,1.797,2.450,0.000,0.125,0,0,,,51.0,routed and extracted; shift hold -0.036 fast (synchronizer inputs and chain links)
r13,2026-12-24,route,0.254,2.093,1.797,2.450,0.000,0.125,0,0,,,51.0,shift-mode hold pass in the routed repair; shift hold +0.135 fast
r13,2026-12-24,signoff,0.135,,,,0.000,0.078,0,,,,,partial sign-off (slack clocks sdc constrained exceptions crossings structure electrical); all pass but 4 load pins at slow (322.6 fF against 300)
r14,2026-12-24,signoff,0.135,,,,0.000,0.078,0,,,,,partial sign-off (electrical slack) after the routed load and slew margin; both pass
cov1,2026-12-24,coverage,,,,,,,,,,,,signoff coverage on the RTL of this layout; lines 96.9% and branches 94.5% against 90%
r15,2026-12-24,cts,-0.052,3.249,1.381,2.650,,0.100,,,,,51.0,RTL of the stop fixes (60971 synthesized cells); ingress read path short after the tree (capture register 900 um from its SRAM pin); stopped by the route gate
r16,2026-12-24,route,0.133,,,,0.000,0.125,0,0,,,51.0,read-capture strips; core +0.129 after the tree; the tree builder copied the tx root mux and its scan input stayed open (equivalence and shift constraints failed)
r17,2026-12-24,route,0.120,,,,0.000,0.127,0,0,,,51.1,root muxes kept uncopied; every CI flow check and the equivalence proof pass; clock check passes at every corner and mode
r17,2026-12-24,signoff,-0.153,,,,-0.153,,0,,,,,whole sign-off stopped in DRC; one counter path short at maximum RC; LVS IR routing antenna clocks sdc pass
r18,2026-12-24,route,0.188,,,,0.000,0.127,0,0,,,51.1,routed setup margin 0.3 ns; partial sign-off (slack electrical) passes: setup +0.083 hold +0.077
r18,2026-12-24,signoff,0.083,,,,0.000,0.077,0,0,1345936,82593,51.1,whole sign-off SIGNOFF PASS (30 checks) after the recorded run; DRC LVS IR 0.046% power 94.4 mW
r19,2026-12-24,place,0.113,,,,0.000,,0,,,,63.9,five macro rows at the 62.5% outline (die 5.2172 mm2); row U opened after the floorplan review
r19,2026-12-24,cts,0.384,2.582,2.057,2.673,0.000,0.101,0,,,,64,global route without overflow; scan trunk branched at its muxes and core branch held back by three buffers
r19,2026-12-24,route,0.313,2.385,2.057,2.581,0.000,0.107,0,0,,,65,partial sign-off (slack electrical clocks) passes: setup +0.117 hold +0.092 shift hold +0.103; scan skew 0.435 (clock check)
r19,2026-12-24,signoff,0.117,,,,0.000,0.092,0,0,1341526,81814,65.3,make signoff from a clean checkout of fd10ef3: SIGNOFF PASS (30 checks); DRC LVS IR 0.048% power 93.7 mW; die 5.2173 mm2
r19,2026-12-25,release,0.117,,,,0.000,0.092,0,0,1341526,81814,65.3,signoff --release on the clean-checkout result of fd10ef3: SIGNOFF PASS (31 checks); figures unchanged
r20,2026-12-25,signoff,0.168,,,,0.000,0.090,0,0,1344293,81951,65.4,ECO of release 1.1 on the r19 database: make signoff-eco SIGNOFF PASS (31 checks); 386 cells added 249 removed 539 moved; IR 0.051% power 93.9 mW
r21,2026-12-25,signoff,0.117,,,,0.000,0.091,0,0,1344191,81950,65.4,ECO of release 1.1 with the released placement held: 385 cells added 249 removed 0 moved 1042 nets rerouted; shift hold 0.053; IR 0.055% power 93.9 mW
r21,2026-12-25,release,0.117,,,,0.000,0.091,0,0,1344191,81950,65.4,clean checkout of 0200c0f: make -j2 signoff SIGNOFF PASS fc_port (31) and fc_port_eco1 (32); signoff --release of fc_port_eco1 SIGNOFF PASS (32); figures unchanged
r22,2026-12-25,signoff,0.117,,,,0.000,0.091,0,0,1356678,82694,65.6,spare cells of release 1.2 on the r21 database: 31 clusters 744 cells added 0 moved 0 removed 362 nets rerouted; extra rules and the kit's antenna deck clean; working-tree sign-off all checks pass but record (no row yet)
r22,2026-12-25,trial,,,,,,,0,0,1356678,82694,65.6,metal-only trial on the 1.2 database: one spare buffer input joined in each clock region; frozen base_layers routing drc pass; 8 nets rerouted
r22,2026-12-25,release,0.117,,,,0.000,0.091,0,0,1356678,82694,65.6,clean checkout of ee6764e: make -j3 signoff SIGNOFF PASS fc_port (31) and fc_port_eco1 (32); fc_port_eco2 stopped by the OOM killer and rerun by make signoff-spare --record SIGNOFF PASS (31); signoff --release of fc_port_eco2 SIGNOFF PASS (32) without the extra rules; figures unchanged
r23,2026-12-26,signoff,0.093,,,,0.000,0.091,0,0,1356678,82694,65.6,metal-only change of release 1.3 on the r22 database: 56 spares used 0 cells added moved removed resized 161 nets rerouted; shift hold 0.053; strict antenna deck 0 markers
r23,2026-12-26,release,0.093,,,,0.000,0.091,0,0,1356678,82694,65.6,clean checkout of ce84e98: make signoff in one run of 2 h 56 min SIGNOFF PASS fc_port (31) fc_port_eco1 (32) fc_port_eco2 (32) fc_port_eco3 (31; record written); signoff --release of fc_port_eco3 SIGNOFF PASS (32) without the extra rules; figures unchanged; an earlier clean checkout of 5227006 passed 1.0 to 1.2 and was stopped in the 1.3 DRC
r24,2026-12-26,route,0.302,2.649,1.425,1.289,0.000,0.102,0,0,,,64.0,release 2.0 attempt 1: core units synthesized apart with 1825 inferred gates of 4 bits or more in every domain; flow timing; core skew 0.451 and time 0.684 ns; scan 1.018 ns skew and 2.891 ns insertion
r24,2026-12-26,route,,,,,,,,,,,,release 2.0 attempt 3: 1222 gates of 4 to 8 bits; core skew 0.826 time 0.686 scan 1.092 ns; 53.8 mW workload 33.3 mW idle by the sign-off power analysis; reviewed (G1 to G4)
r24,2026-12-26,signoff,0.212,,,,0.000,0.069,0,0,1288235,71821,64.3,release 2.0 attempt 13: core gated only (912 gates 6488 bits) with the release 1.0 pins; 64.27 mW workload 46.05 mW idle; clock check 0.590 ns core and scan; port arrival +0.184/+0.134/+0.091 ns open; working-tree sign-off 31 checks pass and record had no row yet
r25,2026-12-26,route,0.306,,,,0.000,0.124,0,0,,,64.0,release 2.0 with the six port mends (eco/rev2_rtl.patch): flow timing; clock check core skew 0.626 ns; shift rx insertion 2.736 ns and scan skew 0.850 ns
r25,2026-12-26,route,0.350,,,,0.000,0.128,0,0,,,64.0,every tree level above the register nets on the non-default rule: core skew 0.513 ns; shift rx 2.738 ns and scan skew 0.841 ns
r25,2026-12-26,route,0.350,,,,0.000,0.128,0,0,,,64.0,scan trunk with two buffers ahead of the time mux and none ahead of rx: clock check passes; core and scan skew 0.517 ns
r25,2026-12-26,signoff,-0.004,,,,-0.004,,0,,,,,whole working-tree sign-off stopped after its slack check failed: cfg_unit address decode path +0.493 ns in the flow and -0.004 ns at maximum RC
r25,2026-12-26,route,0.355,,,,0.000,0.132,0,0,,,64.0,routed setup repair to 0.55 ns: partial sign-off (slack electrical) passes with setup +0.339 hold +0.105 shift hold +0.077
r25,2026-12-27,signoff,0.339,,,,0.000,0.077,0,0,1293156,72118,64.4,make signoff in a separate clone at e5bc400: SIGNOFF PASS fc_port_rev2 (31 checks; record written); 64.2 mW workload 45.9 mW idle; IR 0.059%; clock check core and scan skew 0.511 ns; port arrival +0.452/+0.291/+0.190 ns open
r25,2026-12-27,release,0.339,,,,0.000,0.077,0,0,1293156,72118,64.4,signoff --release on the e5bc400 clone's result: SIGNOFF PASS fc_port_rev2 (32 checks; record equal; extra rules left out of a release over 10000 cells)
r26,2026-12-27,route,0.350,,,,0.000,0.096,0,0,,,,first layout of the cut-count mend (partial sign-off): scan_in[5] without a port buffer; typical clock pin slew 187.7 ps on the time tree
r26,2026-12-27,route,0.083,,,,0.000,0.078,0,0,,,,port buffer restored before the tree: a routed-repair buf_1 drives a 2.1 mm net at 315 fF (limit 300); time tree slew 193.8 ps
r26,2026-12-27,route,0.158,,,,0.000,0.098,0,0,,,,tree cells moved into the region of their loads and a last routed round on exact wires: slack clocks electrical crossings pass; clock check scan skew 0.655 ns
r26,2026-12-27,route,0.187,,,,0.000,0.084,0,0,,,,two hold-back buffers on the tx scan branch: clock check passes with core and scan skew 0.538 ns; port arrival +0.403/+0.262/+0.169 ns
r26,2026-12-27,signoff,0.187,,,,0.000,0.084,0,0,1302560,72668,64.0,make signoff in the working tree at aa1935d: SIGNOFF PASS fc_port_rev2 (31 checks; record written); 64.9 mW workload 46.6 mW idle; IR 0.030%; port arrival +0.403/+0.262/+0.169 ns open
r26,2026-12-27,release,0.187,,,,0.000,0.084,0,0,1302560,72668,64.0,signoff --release on the working-tree result: SIGNOFF PASS fc_port_rev2 (32 checks; record equal; extra rules left out of a release over 10000 cells)
r27,2026-12-27,route,0.035,,,,0.000,0.079,0,0,,,,SOF count mend with the tx spare cluster anchored: clocks fail (353 ps typical slew at a bank split by a macro row); scan skew 0.683 ns
r27,2026-12-27,route,0.112,,,,0.000,0.059,0,0,,,,gated banks joined across macro rows before the tree: slack clocks electrical crossings pass; clock check scan skew 0.608 ns
r27,2026-12-27,route,0.405,,,,0.000,0.036,0,0,,,,two rx hold-back buffers and flops moved off leaves across a row (no distance bound): 260 ps typical slew at a flop on a far buf_1 leaf
r27,2026-12-27,route,0.187,,,,0.000,0.064,0,0,,,,flops moved to a leaf within 80 um or a copied leaf: slack clocks electrical crossings and clock check pass; port arrival +0.347/+0.239/+0.166 ns
r27,2026-12-27,signoff,0.187,,,,0.000,0.064,0,0,1302590,72823,64.6,make signoff at 7799da3: SIGNOFF PASS fc_port_rev2 (31 checks; record written); 64.6 mW workload 46.4 mW idle; IR 0.033%; port arrival +0.347/+0.239/+0.166 ns open
r27,2026-12-27,release,0.187,,,,0.000,0.064,0,0,1302590,72823,64.6,signoff --release on the same result: SIGNOFF PASS fc_port_rev2 (32 checks; record within 2% of the r26 rows; extra rules left out of a release over 10000 cells)
r27,2026-12-28,signoff,0.187,,,,0.000,0.064,0,0,1302590,72823,64.6,clean checkout make -j3 signoff at c7a2242: SIGNOFF PASS for all five releases (31/32/32/32/32 checks); every figure equal to its row; port arrival +0.347/+0.239/+0.166 ns open
