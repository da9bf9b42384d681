First placement of the integrated RTL
=====================================

Runs r01 to r05 took the integrated RTL through synthesis, floorplan, scan swap, power grid,
stitching and placement. r01 had ``NUM_QUEUES`` = 16, and the later runs the value of 20 that
the trial synthesis led to. r03 adds port buffers on ``test_mode`` and ``scan_en``, which the
stock port buffering leaves out because they are under case analysis. r04 holds the fabric
and PCS port registers in strips along their edges, and r05 changes the power grid. Timing is at the slow corner with ideal clocks, 5% derates and the setup
margins of the constraints, with wires estimated from placement.

Cells by unit
-------------

Synthesis of r02 gave 58,953 cells and 11,588 registers, 3.010 mm2 with the macros.

=====================  ======  =====================  ======
Unit                   Cells   Unit                   Cells
=====================  ======  =====================  ======
``u_fabric_in``        11,895  ``u_time_base``        3,340
``g_queue`` (20 x)     8,173   ``u_rx_frame``         2,664
``u_buf_mgr``          6,780   ``u_tx_frame``         2,519
``u_cfg_unit``         5,231   ``u_tx_feed``          2,423
``u_policer``          4,724   ``u_fabric_out``       783
``u_sched_walk``       4,387   ``u_rst_ctrl``         633
``u_ingress_buf``      4,070   ``u_queue_select``     223
top level              1,006   ``TX_EB`` wrapper      42
synchronizers, resets  60      total                  58,953
=====================  ======  =====================  ======

Placement added repair buffers and inverters, and the placed layout holds 68,972 cells besides
the macros, 1.239 mm2 of them. That is about 59% of the planned 100,000 cells, and the reason
why the macro rows and not the cells size the core (see *Floorplan and power grid*).

Timing
------

=========  ==========  ==========  ========  ========  ========  ==========================================
Clock      Period ns   Target ns   r02 ns    r03 ns    r04 ns    Worst path in r02
=========  ==========  ==========  ========  ========  ========  ==========================================
core_clk   7.843       -0.39       +0.355    +0.355    +0.347    ING1 read into ``capture_data_q[90]``
rx_clk     9.410       -0.47       +2.421    +2.444    +2.427    tick Gray decode into ``tick_q[0]``
tx_clk     9.410       -0.47       +1.544    +1.879    +1.577    ``read_data_q[24]`` into ``crc_q[20]``
time_clk   10.000      -0.50       +2.449    +2.471    +2.241    ``tx_pending_q`` into ``records_lost_q[31]``
=========  ==========  ==========  ========  ========  ========  ==========================================

TNS is 0. The worst hold slack is -0.62 ns with ideal clocks, which the tree and its hold
repair will change. The core path is the ingress read that *Block specification*, Memories,
expected to bind, and it leaves about the 0.33 ns computed there:

::

   0.000    0.000 ^ u_ingress_buf.ING1.u_sram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   6.915    6.915 ^ u_ingress_buf.ING1.u_sram/B_DOUT[26] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.001    6.916 ^ u_ingress_buf.capture_data_q[90]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  -0.236    7.607   clock uncertainty
  -0.337    7.270   library setup time
            0.355   slack (MET)

The others, shortened:

::

   rx_clk    u_rx_frame.g_tick[22].u_sync_tick.sync_q -> 23 xor2_1 -> u_rx_frame.tick_q[0]
             arrival 6.360, required 8.781, slack 2.421
   tx_clk    u_tx_frame.read_data_q[24] -> CRC xor tree -> u_tx_frame.crc_q[20]
             arrival 7.232, required 8.775, slack 1.544
   time_clk  u_time_base.tx_pending_q -> ripple increment -> u_time_base.records_lost_q[31]
             arrival 6.883, required 9.333, slack 2.449

The report is ``build/flow/place_timing.txt``, written by ``make place``.

Floorplan and checks
--------------------

* The floorplan check passes: die 6.660 mm2 at 1.399:1, starting utilization 46.0% (below
  62% because the spine row sets the width), placed utilization 49.6%, channels 100.8 and
  101.1 um, no cell in a halo, 378 ports on their edges, nothing on TopMetal2, and eight
  chains of 1,861 to 1,862 (core), 940 (rx), 545 (tx) and 796 (time) flops.
* The same check rejects a copy of the layout with ING0 turned to R0 (``make
  test-check-floorplan``): ``FAIL: ING0 is placed R0, not MX``.
* ``signoff run signoff/fc_port.toml --early build/flow/fc_port.placed.def`` gives SIGNOFF
  PARTIAL with lock, constrained, sdc and exceptions passed. Its first run failed
  exceptions on ``set_max_delay`` from ``tx_clk`` to ``rx_clk``, which matched no path. Nothing
  crosses that way, so the pair was dropped from the constraints.

Power grid
----------

A trial analysis at the slow corner with 0.1 input activity (35 mW) dropped 6.3% on VDD with
TopMetal1 pairs every 75.6 um, all of it in a dense cluster of ``rx_frame`` cells halfway
between two straps. r02 to r04 used 37.8 um (2.0%).

A global route of r04 with the clock nets held out then overflowed on the vertical layers
(Metal2 24,825 and Metal4 36,781 tracks) with the cells taking under a fifth of the tracks. The
capacity was 0 in rows across the whole die, such as ``capacity:0 usage:18`` at (907, 1080) um,
exactly under the core Metal5 straps. Each strap was joined to the rail below it, so it was a
via bar from Metal1 to Metal5 along its whole length. With the grid removed the overflow fell to
186 and 121. r05 joins the core straps to TopMetal1 only, makes them 1 um wide midway between two
rails, and puts the TopMetal1 pairs 25.2 um apart.

=====================================  =============  =============  ==================
Grid                                   VDD drop       VSS drop       Overflow (tracks)
=====================================  =============  =============  ==================
TopMetal1 75.6 um, Metal5 on rails     6.3%           3.8%           not run
TopMetal1 37.8 um, Metal5 on rails     2.0%           1.6%           61,629
TopMetal1 25.2 um, Metal5 midway       1.3%           1.1%           0
=====================================  =============  =============  ==================

The global-route capacity cuts of 0.65 on Metal2 and 0.5 on Metal3, which were to speed up
detailed routing, overflowed by 4,400 tracks on the r05 layout, against none with the
platform's 0.05, so the flow keeps the platform's value. Timing at r05 is core +0.347, rx
+2.212, tx +1.641 and time +2.508 ns. r06 reran the unchanged flow on later edits of
``out_queue`` and ``sched_walk`` (60,453 cells): core +0.346, rx +2.231, tx +1.371 and time
+2.304 ns, with the floorplan check passing.

Port registers
--------------

In r03 the 80 ``fab_out`` registers stood a median 1469 um (at most 1640 um) from their pins,
and the 32 ``rx_data`` registers a median 464 um (at most 1989 um). r04 places them in 40 um
strips along their edges:

==============  ===========  ==================  ==================
Ports           Registers    r03 median, max     r04 median, max
==============  ===========  ==================  ==================
``fab_out*``    80           1469, 1640 um       66, 109 um
``rx_data*``    32           464, 1989 um        49, 90 um
``tx_data*``    32           111, 187 um         38, 48 um
==============  ===========  ==================  ==================

Not checked yet: the drop with the workload's activity at the typical corner, the clock tree
(insertion, skew and the rx_clk reach along row S), hold, routing and congestion. The
floorplan check does not measure the distance of port registers from their pins; the figures
above come from a one-off script. The picture of r05 is ``doc/images/fc_port_placed.png``.
