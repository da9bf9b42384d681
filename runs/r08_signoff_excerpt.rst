Sign-off report of r08, excerpt
===============================

Verdict of ``signoff run signoff/fc_port.toml -j 8`` on the r08 layout:

::

   SIGNOFF FAIL fc_port (not signed off): 20 passed; failed: bench, coverage, rtl, crossings, slack, clocks, electrical, sdc, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Checks
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 53 s
   FAIL  bench        16 of 17 items passed, 53 s
   ERROR coverage     1 of 2 items passed, 61 s
   PASS  placement    3 of 3 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 150 s
   FAIL  crossings    1 of 2 items passed, 199 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 284 s
   FAIL  electrical   15 of 19 items passed, 284 s
   FAIL  slack        32 of 36 items passed, 309 s
   PASS  corners      12 of 12 items passed, 319 s
   FAIL  clocks       16 of 19 items passed, 507 s
   PASS  constrained  19 of 19 items passed, 507 s
   PASS  exceptions   3 of 3 items passed, 507 s
   FAIL  sdc          22 of 24 items passed, 509 s
   PASS  gatesim      20 of 20 items passed, 563 s
   PASS  macros       15 of 15 items passed, 565 s
   PASS  power        6 of 6 items passed, 658 s
   PASS  routing      6 of 6 items passed, 844 s
   PASS  ir           2 of 2 items passed, 908 s
   OPEN  mutants      1 of 2 items passed, 983 s
   PASS  lvs          12 of 12 items passed, 1544 s
   FAIL  rtl          5 of 6 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 4719 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Worst setup and hold path per clock and mode (slow corner)
----------------------------------------------------------

::

   func   setup time_clk          2.785  u_time_base.rx_age_ticks_q[3]$_DFFE_PP0P_ -> u_time_base.rx_age_ns_q[26]$_DFFE_PP0P_
   func   setup rx_clk            1.366  u_rx_frame.u_sync_cfg_req.sync_q$_DFF_PP0_ -> u_rx_frame.cfg_rdata_q[29]$_DFFE_PP0P_
   func   setup tx_clk            1.856  u_tx_frame.read_data_q[29]$_DFF_PP0_ -> u_tx_frame.crc_q[19]$_DFFE_PP1P_
   func   setup core_clk         -0.076  u_cfg_unit.cycle_ticks_q[2]$_DFFE_PP0P_ -> u_policer.phase_q[23]$_DFFE_PP0P_
   func   setup asynchronous      0.322  g_core_rst[2].u_core_rst_stage.sync_q$_DFF_PP0_ -> u_fabric_out.qid_q[4]$_DFF_PP0_
   func   setup path              1.244  u_cfg_unit.rx_addr_q[1]$_DFFE_PP0P_ -> u_rx_frame.cfg_rdata_q[29]$_DFFE_PP0P_
   func   hold  time_clk          0.427  scan_in[7] -> u_time_rst_sync.sync_q$_DFF_PP0_
   func   hold  rx_clk            0.370  u_ingress_buf.write_data_even_q[20]$_DFFE_PP0P_ -> u_ingress_buf.ING0.u_sram
   func   hold  tx_clk            0.484  u_tx_frame.stamp2_q[1]$_DFF_PP0_ -> u_tx_frame.stamp3_q[1]$_DFF_PP0_
   func   hold  core_clk          0.337  u_policer.param_wdata_q[15]$_DFFE_PP0P_ -> u_policer.cfg_offset_q[6]$_DFFE_PP0P_
   func   hold  asynchronous      0.733  u_core_rst_sync.sync_q$_DFF_PP0_ -> u_sync_tx_in_reset.sync_q$_DFF_PP0_
   shift  setup scan_clk         20.901  u_buf_mgr.bank_rdata_q[0][54]$_DFF_PP0_ -> scan_out[3]
   shift  hold  scan_clk         -5.215  fab_in_data[35] -> u_fabric_in.in_data_q[35]$_DFFE_PP0P_

Supply and layout figures
-------------------------

===========================  =====================
Figure                       Value
===========================  =====================
power at typical             94.2 mW
static IR drop               0.05% (0.6 mV)
DRC markers                  0
LVS                          12 of 12 items passed
router violations            0
vias                         610,088
wire length                  6,211,423 um
placed cells                 82,588
utilization                  51.2%
===========================  =====================
