Clock trees, routing and the first whole sign-off
=================================================

Runs r07 and r08 took the placed layout of r06, on the RTL of 09:33, through the clock
trees, global and detailed routing, fill, the final DEF, SPEF and GDS. r08 is r07 with a
timing repair on extracted wires after detailed routing, and it is the layout of the first
whole sign-off run. The flow from RTL to GDS took about five minutes on four threads.

Clock trees
-----------

The trees are built with at most 8 sinks a leaf, a skew bound of 0.35 ns and a slew aim of
0.20 ns at the slow corner. The constraints are then read again, so that the port budgets
count from the mean register clock, and setup and hold are repaired at both corners with
0.1 ns of hold margin.

==========  ======  =======  =================  ========  ================
Clock       Sinks   Buffers  Latency ns         Skew ns   Slew at sinks ps
==========  ======  =======  =================  ========  ================
core_clk    9,345   1,430    1.585 to 1.840     0.255     202
rx_clk      944     150      1.440 to 1.682     0.242     153
tx_clk      546     98       1.613 to 1.646     0.033     89
time_clk    796     121      0.849 to 0.905     0.056     170
==========  ======  =======  =================  ========  ================

These are the tree builder's figures at the slow corner on estimated wires. The core root
mux and gate stand at (3001, 1089) um on the east edge, and the first three levels of the
core tree run west along y = 1089 to 1160 um, towards the die centre at (1526, 1091) um.
After the repair the worst setup slack is +0.271 ns and the worst hold slack +0.100 ns (675
hold buffers).

Global route
------------

An ``sg13g2_antennanp`` is placed beside every SRAM input and every gate that an SRAM output
drives (4,671 cells), because the SRAM abstracts carry no antenna values. The first routes
overflowed by 18,533 tracks, and the rip-up passes ended with 5 gcell edges over the
derated capacity, all of them with free tracks. The tightest gcell, at (1339, 1022) um,
is filled to 124% of what detailed routing can use, and 0.3% of the die is above 100%.
The global-route check passed with these figures:

::

   overflow: none (5 gcell edges over the derated capacity, all with free tracks)
   core_clk   setup slack 0.054 ns
   rx_clk     setup slack 1.284 ns
   tx_clk     setup slack 1.314 ns
   time_clk   setup slack 2.583 ns
   hold       slack 0.097 ns

Detailed route
--------------

Detailed routing converged in 34 s with 0 violations. It found 399 antenna violations
after the first pass, which jumpers and one diode cured, and the final antenna check
reports none. 227,500 fill cells (no decaps) fill the rows.

In r07 the flow's own report on the extracted layout showed hold into the SRAM data pins
missed by up to 0.587 ns at the slow corner, for example:

::

   u_tx_feed.eb_data_q[11] -> TX_EB.u_sram/A_DIN[11]
   arrival 1.508, required 2.096 (library hold time 1.017), slack -0.587

r08 adds a repair on extracted wires after detailed routing, which found 46 hold misses,
added 467 hold buffers and routed them, and ended at +0.065 ns setup and +0.143 ns hold on its
own extraction. The flow's report on r08 still shows the same -0.587 ns path, while sign-off
times every func hold check of r08 as met. The report reads both corners in one session,
and the difference has not been traced yet.

Sign-off of r08
---------------

``signoff run signoff/fc_port.toml -j 8`` on r08 gave these timing results (worst slack per
clock in ns, sign-off's own extraction, max RC at slow and min RC at fast):

==========  =========  =========  =========  =========  =========  =========
Clock       Setup      Setup      Setup      Hold       Hold       Hold
            slow       typical    fast       slow       typical    fast
==========  =========  =========  =========  =========  =========  =========
core_clk    -0.077     +1.309     +1.726     +0.337     +0.214     +0.114
rx_clk      +1.366     +3.325     +3.724     +0.370     +0.224     +0.076
tx_clk      +1.856     +3.752     +3.993     +0.484     +0.272     +0.143
time_clk    +2.785     +3.735     +4.282     +0.427     +0.248     +0.146
scan_clk    +20.901    +24.113    +25.921    -5.216     -3.109     -1.929
==========  =========  =========  =========  =========  =========  =========

Failing items and their causes:

* ``setup/func/slow``: one endpoint, ``u_cfg_unit.cycle_ticks_q[2]`` to
  ``u_policer.phase_q[23]``. A ``sg13g2_buf_2`` drives 374 fF across the die with a slew of
  1.19 ns and takes 0.93 ns. The flow repairs setup to 0 ns on nominal wires, and sign-off
  reads 12% more capacitance at the slow corner. The flow now keeps a setup margin of 0.1 ns.
* ``electrical``: ``SCHED_B.u_sram/A_MEN`` has a slew of 0.619 ns (limit 0.595), and
  ``u_rx_frame.format_errors_q[27]/Q`` drives 301.7 fF (limit 300), for the same reason. The
  flow now repairs slew and load with a margin of 10%.
* ``hold/shift``, ``clocks:port_skew/shift`` and ``sdc:input_delay/shift``,
  ``output_delay/shift``: scan_clk reaches the four root muxes over a net that placement
  buffered as data, with ``sg13g2_buf_2`` stages of 1.09 ns slew, so it arrives at the core
  root mux after 4.0 ns at the slow corner and at the registers after up to 5.8 ns. Hold from
  the tester inputs to the D pins of the first registers then fails by up to 5.2 ns, the port
  registers are spread 3.6 ns around their mean, and the shift budgets, which count from
  the pin, are read as [-4.937, 5.063] ns against the mean arrival.
* ``rtl:registers``: 19 registers of ``u_fabric_in`` differ, and five ``u_policer.phase_q``
  bits have no partner. The layout was synthesized from the RTL of 09:33, and ``fabric_in``,
  ``fabric_out``, ``ingress_buf`` and ``buf_mgr`` were edited at 10:26 to 10:34, before the
  sign-off run started. ``equiv`` (layout against its own synthesis) passes.
* ``crossings:unlisted/func``: the configuration lists no ``[[crossing]]`` yet.
* ``bench``, ``coverage`` and ``mutants``: the testbench on the RTL, not the layout.
* ``record``: ``runs/signoff.csv`` has no row, since this run was not made with ``--record``.

Passed: placement, antenna, grid, macros, routing (0 router violations, 610,088 vias),
drc (0 markers, density not checked), lvs (12 of 12), equiv, power (94.2 mW) and ir. The IR
drop is 0.05% (0.6 mV) with the supplies fed over all 120 TopMetal1 pin shapes, which says
little about the drop from the chip's own feed points. The run took 79 minutes, 66 of them
in the extra DRC rules. The excerpt of the report is ``runs/r08_signoff_excerpt.rst``.

Own clock check of r08
----------------------

``scripts/check_clocks.tcl`` reads the final layout one corner at a time, with the flow's
SPEF, and groups every register and SRAM clock pin by the root clock mux that it traces back
to. Figures are late arrivals with the 5% derate.

=======  ======  ============  =========  =========  =========
Corner   Mode    Domain        Last ns    Skew ns    Result
=======  ======  ============  =========  =========  =========
slow     func    core          2.110      0.528      pass
slow     func    rx            1.558      0.274      pass
slow     func    tx            1.636      0.049      pass
slow     func    time          0.934      0.068      pass
fast     func    core          0.983      0.281      pass
slow     shift   core          5.548      0.528      fail
slow     shift   rx            3.112      0.274      fail
slow     shift   tx            3.132      0.049      fail
typ      shift   core          3.570      0.360      fail
fast     shift   core          2.391      0.281      pass
=======  ======  ============  =========  =========  =========

Every func figure is within 3.0 ns (core) or 2.7 ns (others) and 0.6 ns of skew at every
corner, and the rx skew includes the four ING write ports along row S. The core skew of
0.528 ns at the slow corner leaves little room. In shift the insertion is over the limits
at the slow and typical corners, for the scan_clk cause above. The tree builder made four
copies of the time_clk root mux (``clone_1_u_time_clk_mux_u_mux`` to ``clone_4``), which the
check follows by name.

The constraints set no clock-path slew limit, so no slew is checked here. Sign-off
measured 131 ps of clock slew at the typical corner.

The CI flow (r09)
-----------------

``make ci-flow`` was first run on the RTL of 11:38, with the shift budgets counting from the
mean scan_clk arrival, a setup margin of 0.1 ns and slew and load margins of 10%. It stopped
after 2 minutes 24 seconds, at the global-route check:

::

   overflow: none (70 gcell edges over the derated capacity, all with free tracks)
   core_clk   setup slack 0.179 ns
   FAIL: rx_clk setup slack -0.662 ns is under -0.050 ns

The worst rx_clk path, ``u_rx_frame.u_sync_cfg_req.sync_q`` to ``u_rx_frame.cfg_rdata_q[21]``,
carries four ``sg13g2_dlygate4sd3_1`` hold cells (2.8 ns), and its clock arrives after 3.8 and
3.4 ns, against 1.27 to 1.50 ns of rx_clk latency after the tree. The cause, a change of the
rx tree at global route or the new RTL, is not known yet.

Not checked yet
---------------

* Whether the SRAM hold path in the flow's report is a fault of the report, which reads
  both corners in one session.
* The CI flow past global route, its checks and the equivalence step, which have not run
  end to end.
* The hand-off views (``make views``) and the timing models.
* The drop from the chip's feed points, and the workload activity at the typical corner.
