Run r19: layout at the outline of the frozen RTL
================================================

Run r19 lays out the frozen RTL in the outline of *Block specification*, Floorplan, Outline at
RTL freeze: a core of 2677.44 x 1912.68 um at 62.5% starting utilization and a die of
5.2172 mm2, against 6.66 mm2 and 46% in run r18. The macros stand in five rows
(``doc/floorplan.rst``). The run is full-size, 4 threads, from synthesis.

Plan and review
---------------

The first plan put three macros in each of rows N and U, facing each other across the buffer
band. A review of the plan before any placement found that row U cut the buffer and transmit
bands apart, since no upright wire crosses an SRAM and the two channels at its ends held about
1100 tracks for about 1400 nets (*Design review*, F1). Row U now holds FB3 and FB2, and SCHED_B
stands at the east end of row T under SCHED_A. The review's other findings (F2 to F7) were fixed
in the same revision, before the first placement.

Placement and global route
--------------------------

* Placement: 63.9% placed utilization, core +0.113 ns with ideal clocks. The picture shows the
  opening east of row U filled evenly and no empty band.
* Global route: no overflow (3 gcell edges over the derated capacity, all with free tracks).
  The route gate reads the tree stage's timing, core +0.384 ns and hold +0.101 ns.

Clock trees
-----------

The first tree failed in the scan trunk script (``FLW-0928``): it still took its channel from
SCHED_B, which had moved to row T, and put a trunk buffer on that macro. With FB3 as the row U
reference the trunk built, and the routed clock check then failed the new shift rule, which
judges all 11,671 sinks of ``scan_clk`` as one domain (*Design review*, F2):

.. code-block:: text

   slow   shift  scan     11671     1.625     2.681     1.056  u_tx_frame.crc_q[25]$_DFFE_PP1P_/CLK
   FAIL: scan skew 1.056 ns is over 0.6 ns (slow shift)

The tx branch ran to the west channel and back east 400 um to its mux, and the core tree, which
hangs on the root, had no trunk at all. The branch to the tx mux now leaves the trunk right at
the mux, since that way crosses no macro, and three buffers before the core mux hold the core
tree back (``FC_SCAN_STAGES``). The same rule on run r18's layout reads 0.825 ns, which also
shows it failing on a layout that it must reject.

=======  =====  =============  ==============  ==============  ====================
Corner   Mode   core (3.0 ns)  rx, tx, time    scan (2.7 ns)   worst skew (0.6 ns)
=======  =====  =============  ==============  ==============  ====================
slow     func   1.896          1.280, 1.719,   n/a             0.432 (core)
                               0.946
slow     shift  2.374          2.288, 2.345,   2.374           0.435 (scan)
                               2.048
typical  func   1.223          0.824, 1.093,   n/a             0.275 (core)
                               0.608
typical  shift  1.521          1.477, 1.503,   1.521           0.275 (scan)
                               1.333
fast     func   0.856          0.563, 0.723,   n/a             0.201 (core)
                               0.414
fast     shift  1.062          1.023, 1.023,   1.062           0.201 (scan)
                               0.936
=======  =====  =============  ==============  ==============  ====================

Latest sink arrival in ns from the root port, SRAM clock pins included (``make clock-check``).

The sign-off command's clock skew figure of 0.645 ns on run r18 was read from its timing
tables: it spans the register clock pins of ``scan_clk`` in ``shift`` at the slow corner, from
``u_fabric_out.qid_q[1]`` at 1.878 ns to ``u_tx_frame.read_data_q[15]`` at 2.523 ns. It is the
skew of the one ``shift`` domain across the four trees, which the project's check left out
until this run. On run r19 the same figure is 0.423 ns.

Closure by class
----------------

Routed, the flow reads core setup +0.313 ns and hold +0.107 ns. A sign-off run of the slack,
electrical and clocks checks on the routed layout passed every item:

==========================================  ===========  ===========
Figure (sign-off)                           r18          r19
==========================================  ===========  ===========
setup, func, slow (maximum RC)              +0.083 ns    +0.117 ns
hold, func, fast (minimum RC)               +0.077 ns    +0.092 ns
setup / hold, shift                         +25.4 /      +26.0 /
                                            +0.106 ns    +0.103 ns
clock skew figure                           0.645 ns     0.423 ns
port skew                                   0.531 ns     0.282 ns
==========================================  ===========  ===========

No class needed work after routing: setup at the slow corner, hold at the fast corner, shift
timing, port budgets, recovery and removal and the electrical limits all pass at the first
routed layout, so no ECO stage was run. The worst setup path runs from
``u_cfg_unit.cycle_ticks_q[3]`` to ``u_policer.phase_q[23]`` (+0.117 ns), from the transmit
band across rows R and T to the receive band, and the next one is 0.19 ns better; the SRAM
read-capture paths follow at +0.39 ns. The worst hold paths are the ``sync_corr`` inputs at
+0.092 ns, where the 0.1 ns hold margin of the repair meets sign-off's minimum RC.

Whole sign-off
--------------

``make signoff`` from a clean checkout of commit ``fd10ef3`` rebuilt the layout (its DEF equals
the working run's), passed the clock check, built and checked the views and ended
``SIGNOFF PASS fc_port: 30 passed`` (``runs/r19_signoff_excerpt.rst``): DRC without violations,
LVS, antennas, IR drop 0.048%, power 93.7 mW, and the function checks on the frozen RTL with
the bench of this run (coverage 96.9% of lines and 94.5% of branches, 93.3% of mutants).

Where the margin goes
---------------------

``runs/r19_worst_paths.rst`` lists the ten worst paths of each class from that sign-off.

* Setup at the slow corner and maximum RC: one path, ``u_cfg_unit.cycle_ticks_q[3]`` to
  ``u_policer.phase_q[23]`` (+0.117 ns), runs from the transmit band across rows R and T to the
  policer. The next path has +0.304 ns, and the SRAM read captures of ING2 follow at +0.39 ns,
  where r18 had them at +0.17 ns: the capture segments hold each register over its pin.
* Hold at the fast corner and minimum RC: the ``sync_corr`` inputs (+0.092 ns) and the SRAM
  address, data and write-enable pins (+0.107 ns and up), which the repair held to its 0.1 ns
  margin in the flow's extraction.
* Shift hold: the crossbar inputs into ``u_fabric_in`` (+0.103 ns) and the elastic buffer's
  pointer synchronizers, paths of one clock in that mode.
* Recovery: +1.84 ns at the slow corner on the core reset stages, so the reset tree reaches
  every register well inside one period. Removal: +0.244 ns at the fast corner.
* Mode ``shift`` has no recovery or removal check, since ``test_mode`` holds every asynchronous
  reset inactive.

Not checked here
----------------

The density deck and the stricter antenna deck were not run on this layout. No ECO stage was
needed, so none was written for it.
