Runs r10 to r14: routed checks, scan clock trunk and repair stages
==================================================================

Run r10 rebuilt the layout from the RTL of the first whole sign-off's fixes, with the flow of
r08, and took the CI flow through detailed routing for the first time. Runs r11 to r14 each
changed one cause found in the one before. Every run is the full-size block from synthesis,
4 threads, with ``make route ci-flow gds clock-check`` and, for r13 and r14, sign-off runs
with ``--only``.

Causes and fixes
----------------

* r10: the CI checks and the flow's routed report timed the layout without its extraction
  (no process corner, no SPEF read), and printed slack in seconds. The equivalence job was
  not parsed. Two synchronizer inputs (``port_en``, ``rx_los``) showed as unconstrained,
  since their one-period bound had no launch clock. All three were fixed before r11.
* r11: ``scan_clk`` moved to the east edge beside ``core_clk``, with a trunk of clock
  buffers to the four root muxes. On extracted wires the rx inputs then missed setup by
  1.137 ns: ``rx_k[3]`` carried twelve delay cells, five from repair after the tree and
  seven from repair at global route. The global-route estimate gave the rx tree 2.95 ns at
  the slow corner against 1.64 ns extracted, and the inflated fast-corner latency drove the
  hold repair.
* r12: no repair on global-route parasitics (``SKIP_INCREMENTAL_REPAIR``). The routed
  layout met setup on every clock (rx +2.093 ns). The global-route estimate itself read core
  -0.810, rx -1.613 and hold -0.904 ns, so the gate before detailed routing now reads the
  tree stage's report. Shift hold missed by 0.036 ns at the fast corner on synchronizer
  inputs and chain links, which only that mode times as paths of one clock.
* r13: a hold pass under the shift constraints after the routed repair. A partial sign-off
  passed slack, clocks, constraints, crossings and structure, and failed four load pins at
  the slow corner (322.6 fF against 300 fF), because sign-off extracts with maximum RC.
* r14: the routed repair keeps load and slew 15% under their limits. The electrical check
  passes.

Results
-------

==========================================  ===========  ===========  ===========
Figure                                      r11          r12          r13 / r14
==========================================  ===========  ===========  ===========
setup, func, slow (CI check, extracted)     -1.137 ns    +0.254 ns    +0.255 ns
hold, func, fast (CI check)                 +0.120 ns    +0.125 ns    +0.125 ns
hold, shift, fast (CI check)                -0.151 ns    -0.036 ns    +0.135 ns
setup, func, slow (sign-off)                not run      not run      +0.135 ns
hold, all corners (sign-off)                not run      not run      +0.078 ns
shift port skew, slow (sign-off)            not run      not run      0.309 ns
load pins over limit, slow (sign-off)       not run      not run      4 / 0
==========================================  ===========  ===========  ===========

The first whole sign-off (r08) had read setup -0.077 ns, shift hold -5.216 ns and shift
port skew 3.604 ns.

Report lines
------------

From ``signoff run signoff/fc_port.toml --only electrical,slack`` on r14::

   pass setup/func/slow_1p08V_125C 0.13501 ns (at least 0), u_cfg_unit.cycle_ticks_q[1]$_DFFE_PP0P_/Q to u_policer.phase_q[23]$_DFFE_PP0P_/D
   pass hold/func/fast_1p32V_m40C 0.078032 ns (at least 0), u_ingress_buf.write_data_odd_q[25]$_DFFE_PP0P_/Q to u_ingress_buf.ING1.u_sram/A_DIN[25]
   pass hold/shift/fast_1p32V_m40C 0.082751 ns (at least 0), u_time_base.tick_gray_q[10]$_DFF_PP0_/Q to u_sched_walk.g_sync_tick_gray[10].u_sync_tick_gray.meta_q$_DFF_PP0_/D
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_policer.cfg_rdata_q[17]$_DFFE_PP0P_/Q 284.8 fF (at most 300)

From the r13 run with ``--only slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure``::

   pass port_skew/shift/slow_1p08V_125C/scan_clk 0.30888 ns (at most 1.2), u_rx_frame.data_in_q[21]$_DFF_PP0_/CLK at 2.412, mean 2.103; 0 of 362 port registers over

Not checked here
----------------

These runs ran no DRC, LVS, antenna, IR or gate-level check; the whole sign-off of r08 is the
last for those. The layout is from the RTL before the stop/restart fixes.
