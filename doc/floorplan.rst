Floorplan and power grid
========================

The floorplan of ``fc_port`` is set by its 14 SRAMs more than by its cells. The trial
synthesis with ``NUM_QUEUES`` = 20 gives 58,953 cells, 11,588 of them registers, and
3.010 mm2 of cells and macros, about half the cell area that *Block specification*,
Floorplan, assumed. The flow settings are in ``flow/config.mk``, and
``scripts/check_floorplan.tcl`` holds every placed layout to the outline, macro, halo, pin,
layer and scan rules below.

Outline
-------

The outline follows *Block specification*, Floorplan, Outline at RTL freeze: a 1.4:1 core at
62% starting utilization. Starting utilization counts the synthesized cells with every flop
already swapped for its scan twin, and the macros.

==========================  ============  ==============================================
Figure                      Value         Source
==========================  ============  ==============================================
synthesized area            3.0318 mm2    cells and macros, ``build/flow/synth/results.txt``
macro area                  2.004 mm2     5 x 0.1507 (2P 512x32), 8 x 0.1501, 1 x 0.0495
scan swap                   +0.1691 mm2   11,592 ``dfrbpq_1`` and 60 ``dfrbpq_2``
starting area               3.2009 mm2    the sum
core                        5.1211 mm2    2677.44 x 1912.68 um, 5578 sites, 506 rows
starting utilization        62.5%         starting area over the core
die                         5.2172 mm2    2697.60 x 1934.04 um, 1.395:1
==========================  ============  ==============================================

At exactly 62% the die would be 5.255 mm2, over the 5.25 mm2 limit, so we take the half point
above it. ``scripts/check_floorplan.tcl`` holds the starting utilization to 61 to 63% and the
die to 1.4:1 within 0.02.

Macro rows
----------

Every signal pin of all three macro types lies on Metal2 along the bottom edge of the LEF view,
and the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4. So R0 turns the
pins south and MX turns them north. The macros are 685.49 x 219.77 um (2P 512x32), 784.48 x
191.34 um (1P 512x64) and 416.64 x 118.78 um (1P 256x32). Three large macros and two 20 um gaps
take 2393 um of the 2677 um core, so no row holds more than three, and the four ingress macros
(2802 um) no longer fit in one row. The 14 macros therefore stand in five rows, and the rows
face each other in pairs across the bands that hold the logic they serve.

====  ===========================  =====  ===============================  ==============
Row   Macros, west to east         Turn   Place (die, um)                  Pins face
====  ===========================  =====  ===============================  ==============
N     FB1, FB0, SCHED_A            R0     north edge, flush east           buffer band
U     FB3, FB2                     MX     x 149.76, y 1047.06              buffer band
T     TX_EB, DESC, SCHED_B         MX     y 665.28, ends flush with R      transmit band
R     ING3, POL_PARAM, POL_STATE   R0     centred, y 423.36                receive band
S     ING0, ING1, ING2             MX     south edge, flush west           receive band
====  ===========================  =====  ===============================  ==============

::

                    north: sync, control and test pins
    +--------+-------------+-------------+-------------+
    | time,  |   FB1  R0   |   FB0  R0   | SCHED_A R0  |  row N
    | rst    +-------------+-------------+-------------+
    | window   buffer band: buf_mgr, fabric_in,        |
    |          sched_walk                              |
    |  +-------------+-------------+                   |
    |  |   FB3  MX   |   FB2  MX   |     opening       |  row U
    W  +-------------+-------------+                   E  core_clk, scan_clk
    |     transmit band: queues, configuration,        |
    |     +----------+------+      +-------------+     |
    |     | TX_EB MX |DESC  |      | SCHED_B MX  |     |  row T
    |     +----------+------+------+-------------+     |
    |     | ING3  R0 | POL_PARAM R0| POL_STATE R0|     |  row R
    |     +----------+-------------+-------------+     |
    | rx_frame  receive band: ingress read, policer    |
    +----------+----------+----------+  fabric_out     |
    | ING0  MX | ING1  MX | ING2  MX |                 |  row S
    +----------+----------+----------+-----------------+

The receive path runs west to east along the south, as in the plan: the PCS pins and
``rx_frame`` on the west edge, the ingress macros in S and at the west end of R, the policer
pair east of ING3, and the crossbar pins on the east edge. The frame buffer banks face each
other across the buffer band, where ``fabric_in`` writes and ``buf_mgr`` works. SCHED_A and
SCHED_B face each other across the opening east of row U, with ``sched_walk`` between them. The
transmit band holds the queues, the configuration unit and ``tx_feed``, beside the elastic
buffer and the descriptor macro. ``tx_frame`` stays on the west edge, next to the read port of
``TX_EB``.

Row U held SCHED_B, FB3 and FB2 in the first plan, but no upright wire crosses an SRAM (its
LEF blocks Metal1 to Metal3 and leaves no clear Metal4 track), and about 1400 nets pass between
the buffer and transmit bands against about 1100 tracks in the two channels at its ends
(*Design review*, F1). With two macros in U the bands meet over 929 um.

``flow/macro_place.tcl`` finds each macro by its master and the wrapper name in its path
(``u_ingress_buf.ING0.u_sram``) and places the rows by these rules, with 20 um between
neighbours.

Channels
--------

* R is centred: 191.0 um at each end, 171 um clear of the halos. The west channel carries the
  PCS strip, ``rx_frame`` and ``tx_frame`` and the elastic buffer's read side, the east one the
  crossbar strip and the receive side of the crossbar pins.
* U leaves a 139.7 um channel (119.7 um clear) at the west edge, beside the time window, and
  the 929 um opening to the east.
* Row S ends 562 um short of the east edge. That corner joins the receive band to the east
  channel and holds ``fabric_out``.
* Row T leaves 388 um free between DESC and SCHED_B, which joins the transmit band.

Band heights
------------

The free height between the rows, 731 um, is shared between the three bands so that each fills
to about the same density. The receive band counts the free end of row S, the transmit band
the free part of row T and the opening east of row U, and the buffer band loses the width of
the time window. The receive band keeps at least 150 um (``FC_BAND_MIN``), taken from the
transmit band: each facing pin row has a read-capture strip of 15 to 21 um outside its 20 um
halo, and about 100 um is left between them for the ingress read and the policer.

========  ================================  ============  ============
Band      Units                             Cells (um2)   Height (um)
========  ================================  ============  ============
receive   ``ingress_buf``, ``policer``,     195,587       150 (152)
          ``fabric_out``
transmit  the other core units              312,138       120 (122)
buffer    ``buf_mgr``, ``sched_walk``,      489,670       461 (453)
          ``fabric_in``
========  ================================  ============  ============

The bands fill to 44% (``FLW-0904``), counting scan flops and no tree or repair cells, which
have added 15 to 20% in earlier runs. Heights in brackets are those between the halos once the
rows are snapped to the row grid. The time window (264 x 605 um, ``time_base`` and ``rst_ctrl``)
and the edge units fill to about half. The placer is not held to the bands, and in run r19
it filled the opening with buffer and transmit cells alike.

Reach
-----

* ``core_clk`` enters at the middle of the east edge (y 967), in the opening. The farthest core
  sinks are the read ports of ING0 in the south-west corner, about 2640 um west and 735 um south
  of the root, 3375 um in all. In run r18 the farthest sinks were 4070 um from the root and the
  slow-corner insertion was 1.79 ns against 3.0 ns.
* ``rx_clk`` enters on the west edge between rows S and U. The farthest ingress write port is
  the one of ING2, at most 2100 um east of the pin stretch, where r18 had ING3 about 2800 um
  east. Its insertion was 1.51 ns against 2.7 ns.
* ``scan_clk`` enters beside ``core_clk``. Its trunk runs west through the transmit band at
  y 966, 2600 um, and branches in the west channel to the rx, tx and time root muxes. In
  ``shift`` every sink of the four trees is one domain, held to 2.7 ns and 0.6 ns of skew (see
  Clock trees).
* An SRAM read leaves about 0.3 ns at the slow corner. Its capture registers stand in strips
  directly outside the macro's pin-side halo, cut into segments of about 100 um, and each
  register goes to the segment over its pin (*Design review*, F3). The wire from pin to register
  is then at most about 140 um.
* The core reset leaves ``u_core_rst_sync`` and passes one registered stage per unit group
  before it reaches the unit's flops, so each of the two hops has a full 7.843 ns period. The
  longest hop is at most the core's half perimeter, 4590 um, or about 2.5 ns of buffered wire at
  the slow corner.

Halos and keep-outs
-------------------

* Each macro has a 20 um halo. Rows are cut back by it, and a hard placement blockage covers
  the macro and its halo, because global placement does not see cut rows and had left cells
  in halos that legalization then moved up to 250 um.
* A gap between two facing macros narrower than two halos and 20 um is blocked whole. This
  closes the 10.6 um strip between rows R and T above the policer pair.
* The free part of row T, east of DESC, keeps its rows, since it opens onto the transmit band.

Pins
----

=========================  =======  ======  =================================================
Ports                      Edge     Layer   Stretch
=========================  =======  ======  =================================================
``rx_*``, ``tx_*``         west     Metal3  between row S and row U's halo
``fab_*``                  east     Metal3  below row N and its halo (1696 um)
``core_clk``               east     Metal3  within 20 um of the middle of the east edge
``scan_clk``               east     Metal3  20 to 60 um above the middle of the east edge
control, sync and test     north    Metal2  west of row N (the time window)
=========================  =======  ======  =================================================

``flow/pins.tcl`` gives each edge its longest stretch outside the shadow of the macros that
stand within two halos of it, so that no pin wire has to climb over a macro. The root mux
and gate of ``core_clk`` are fixed in the row at mid height, 40 um inside the east core
edge, next to the pin.

``scan_clk`` enters beside ``core_clk`` rather than with the other test pins. In ``shift`` it
reaches every register through the four root muxes, and from the north-west the trunk to the
core mux alone is about 3.5 mm against the 3.0 ns insertion limit. From the east edge the core
mux hangs on the trunk's root, and the shallower rx, tx and time trees leave room for the
longer branches (see Clock trees).

Regions
-------

Inclusive regions hold cells near their pins. A port register is one that drives an
output through buffers, or takes an input through buffers and at most one gate. A read
capture register is one whose D input an SRAM output drives through at most two buffers.

===================  ============================================  ==================================
Region               Members                                       Place
===================  ============================================  ==================================
``time_window``      ``time_base`` and ``rst_ctrl``                west of row N, from the core top
                                                                   down as far as the units need at
                                                                   half density (263 x 605 um)
``fabric_ports``     port registers of ``fab_*`` (296 cells)       40 um strip along the east edge,
                                                                   below row N
``pcs_ports``        port registers of the PCS data (73 cells)     40 um strip along the west edge,
                                                                   between row S and the time window
``read_capture_*``   read capture registers of one SRAM (32 or     strip as long as the macro, just
                     64 registers)                                 outside its halo on its pin side,
                                                                   15 to 21 um deep
===================  ============================================  ==================================

A strip is as wide as its cells need at a quarter density, but at least 40 um, over twice the
widest scan flop. Without the strips the ``fab_out`` registers stood a median 1469 um from
their pins, and the 2.51 ns left of a crossbar budget had to cover a wire of that length. With
them the median is 66 um.

An SRAM read leaves about 0.3 ns at the slow corner after the macro's clock to output of
6.6 to 7.0 ns. Without the read capture strips placement pulled one ingress capture register
900 um from its SRAM pin towards its fanout, and that path missed setup by 0.052 ns after
the tree (run r15). With them it met by 0.129 ns (run r17).

Power grid
----------

=========  ==========  =========  ============  ==================================================
Layer      Direction   Width um   Pitch um      Use
=========  ==========  =========  ============  ==================================================
Metal1     across      0.44       3.78          rails along the rows
Metal5     across      1.0        75.6          core straps midway between a VDD and a VSS rail,
                                                joined to TopMetal1 only
Metal5     across      2.0        15.0          over each SRAM, crossing its Metal4 pins
TopMetal1  upright     3.6        25.2          straps and block pins, a VDD and VSS pair
=========  ==========  =========  ============  ==================================================

Each rail reaches TopMetal1 through a stack with one row of nine cuts per via level, at 20 ohm
a cut in the kit's LEF, so the drop follows the TopMetal1 pitch.

* At the stock pitch of 75.6 um a dense cluster of receive framing cells dropped 6.3% in a
  trial analysis (slow corner, 0.1 input activity, 35 mW). At 25.2 um the worst drop is 1.3%
  on VDD and 1.1% on VSS.
* A core Metal5 strap joined to the rail below it becomes a via bar along its whole length,
  which cuts every Metal2 and Metal4 track. With such straps every 37.8 um, global routing
  overflowed by about 60,000 tracks. The straps are therefore joined to TopMetal1 only, and
  each stands midway between two rails, clear of their via stacks.
* A strap over a rail of the other net blocks that rail's stack, and the grid builder then
  fails on unconnected channels. The midway position avoids both rails.

These drops are estimates from placement without the workload's activity. The sign-off run
at the typical corner decides against the 2.5% limit.

Clock trees
-----------

The tree builder makes one tree below each root mux (and root gate), with at most 8 sinks to
a leaf buffer for the kit's fanout limit, a skew bound of 0.35 ns and a slew bound of 0.2 ns
(``flow/cts.mk``). The constraints are read again once the tree stands, because the port
budgets count from the mean register clock, and setup and hold are then repaired.

No repair runs on global-route parasitics. Their estimate of the clock nets read the rx tree
about 1.8 times slower than extraction after routing, and hold repair on it put up to eight
extra delay cells on each pin-timed ``rx_*`` input, which then missed setup by 1.14 ns. The
global-route gate therefore takes its timing from the tree stage, and the last repair runs on
extracted wires after detailed routing.

``scan_clk`` has no tree of its own in ``func``, where the muxes block it, so placement buffers
it as data. ``flow/scan_clock.tcl`` replaces those buffers after the tree is built with a trunk
of ``sg13g2_buf_16`` every 600 um from a root beside the pin. The trunk runs west through the
transmit band at y 966. A branch leaves it right at its mux where the way there crosses no
macro (tx in run r19) and in the west channel otherwise (rx and time). The core mux hangs on
the root through three buffers. The trunk is kept out of repair. The routed repair then runs a
second time with the ``shift`` constraints for hold alone, because in that mode the
synchronizer inputs, the chains and the tester ports are paths of one clock.

In ``shift`` every sink of the four trees belongs to ``scan_clk``, so the clock check also
judges them as one domain, against 2.7 ns and 0.6 ns of skew. The core tree is the deepest but
has no trunk, and the other trees are shallower but reach their muxes through up to 1.1 ns of
trunk. ``FC_SCAN_STAGES`` in ``flow/cts.mk`` sets the buffers ahead of each mux that bring the
four trees together. Without them, and with the tx branch taken through the west channel,
the spread was 1.056 ns at the slow corner (*Design review*, F2).

The tree builder may not copy a root mux, because the trunk ends on exactly one mux in each
domain.

Insertion delay and skew on the routed layout of run r19 (``make clock-check``, latest sink
from the root port, SRAM clock pins included):

=======  =====  ===================  ===================  =============  ===============
Corner   Mode   core (limit 3.0 ns)  rx, tx, time (2.7)   scan (2.7)     worst skew (0.6)
=======  =====  ===================  ===================  =============  ===============
slow     func   1.896                1.280, 1.719, 0.946  n/a            0.432 (core)
slow     shift  2.374                2.288, 2.345, 2.048  2.374          0.435 (scan)
typical  func   1.223                0.824, 1.093, 0.608  n/a            0.275 (core)
typical  shift  1.521                1.477, 1.503, 1.333  1.521          0.275 (scan)
fast     func   0.856                0.563, 0.723, 0.414  n/a            0.201 (core)
fast     shift  1.062                1.023, 1.023, 0.936  1.062          0.201 (scan)
=======  =====  ===================  ===================  =============  ===============

Gated branches (release 2.0)
----------------------------

Release 2.0 clocks the enabled core register banks through gates that synthesis infers
(*Block specification*, Clock gating). The floorplan, macro rows, grid, scan chains and pins are
those of release 1.0, and the pins take exactly the places of the release 1.0 build
(``eco/rev2_pins.tcl``), so the block stays a drop-in. The gates sit in the core tree as follows:

* Each gate holds a bank of 4 to 8 flops and stands below the core root mux and root gate, so a
  core stop shuts every local gate's clock as well.
* Before the tree is built, a bank that the placer put on both sides of a macro row is joined
  on one side: its smaller part moves beside the larger (``eco/rev2_pre_cts.tcl``). No wire
  below Metal5 crosses an SRAM and Metal5 runs east and west, so a leaf net reaches across a row
  only round its end or through a gap, which the tree builder does not see. In the first layouts
  of the SOF count such leaf nets reached their far flops with up to 0.35 ns of slew at the
  typical corner, and 25 flops moved in the final one (run r27).
* Each gate is then moved to the centre of its flops and the rows are legalized again. The
  placer had left gates up to a few hundred um from their banks, where it pulled them towards
  their enable logic.
* The kit's gate has one drive strength, too weak for the tree's slew aim, so the tree builder
  puts a buffer behind nearly every gate, and a gated bank is one level deeper than an ungated
  leaf. The tree balances the other core sinks to that depth.
* Every level of the tree above the register nets is routed with the non-default rule
  (``-apply_ndr full`` in ``eco/rev2_config.mk``). With the rule on half the levels, one upper
  core net that spans two macro rows came out of routing with a 0.28 ns slew at its leaves, and
  the gated banks behind it arrived 0.2 ns later than the tree's estimate.
* In ``shift`` every gate is open through ``scan_en``, so the scan clock reaches every flop
  through the same cells as in ``func``. Two buffers ahead of the time and rx muxes and one ahead
  of the tx mux hold those trees back (``FC_SCAN_STAGES``), and the scan skew equals the core's
  own (0.545 ns at the slow corner, core sinks 1.93 to 2.47 ns, run r27). In the 2.0 layout the
  rx and tx muxes stand clear of the macros, so their branches leave the trunk right at the mux.
* After the tree is built, a flop that a leaf reaches across a macro row moves to a leaf of the
  same tree on its own side, or to a copy of the nearest such leaf on the same net
  (``eco/rev2_post_cts.tcl``). The tree builder groups flops by straight distance, and one leaf
  of the core tree had taken an ingress flop 257 um away across a row, at 0.32 ns of slew at the
  typical corner. In run r27 seven flops moved, three of them to new leaves.
* A tree cell whose loads all stand in one region is then moved into that region, since the
  legalizer keeps non-members out of a region and had left the time tree's leaves up to 340 um
  outside the time window.

The rx, tx and time trees stay ungated. With gates there, the time tree's gated banks came up
to 0.68 ns after its ungated ones, and in ``shift`` the gated tx tree reached 2.98 ns against
2.7 ns. The run record of release 2.0 gives every attempt and its figures.

The mean core clock arrival at the ``fab_`` port registers is the chip's reference for the
crossbar budgets (*Integration notes*, Crossbar), and release 2.0 was to keep it within 0.1 ns of
release 1.3's at each corner (1.789, 1.143 and 0.781 ns at the slow, typical and fast corners).
The port registers stay ungated, but the tree balances them to the deeper gated banks, so the
arrival is about a buffer level later (*Integration notes*, Release 2.0).

Scan
----

The flow swaps every flop for its scan twin after the floorplan (``flow/scan_swap.tcl``) and
stitches eight chains after the first global placement (``flow/scan_stitch.tcl``). A flop
belongs to the domain of the root clock mux that its clock pin traces back to. A domain with
several chains is cut into upright strips of equal flop count, and each strip is walked in
40 um rows, turning at each end. Where a chain would end on a synchronizer's first stage
(``meta_q``), the last other flop is moved to its end.

=======  ======  ==========================
Chain    Domain  Flops
=======  ======  ==========================
0 to 4   core    1872 each (run r19)
5        rx      943
6        tx      553
7        time    796
=======  ======  ==========================

Spare cells
-----------

Release 1.2 adds clusters of spare cells to the free sites of the release 1.1 layout (run r21),
so that a later fix can be made in metal alone. ``eco/spares.txt`` holds the plan below. The
spare stage (``eco/spare.tcl``) places it, and the spare check (``scripts/check_spares.py``)
holds the final DEF to it. The usage figures come from the r21 final database, which has 77,255
placed standard cells once fill and antenna diodes are left out.

Mix
~~~

The mix follows the design's own cell usage and the kinds of change that a counting or a
register-map fix needs.

====================  =========  ==============================================================
Cell family           r21 usage  Use in a fix
====================  =========  ==============================================================
``inv``               17.3%      polarity, a constant 1 from the tie net, a local delay
``sdfrbpq``           15.1%      a counter or register bit; every register of the design is a
                                 scan flop with an asynchronous reset
``a22oi``             14.6%      a two-way select, as synthesis builds the design's read muxes
``buf``               13.6%      a weak and a strong buffer, for a load or a long wire
``nand2``, ``nor2``   8.7%       decode of an address or a state, a carry, an enable
``o21ai``, ``a21oi``  7.3%       a set or clear term next to a count or a flag
``xnor2``, ``xor2``   4.9%       one bit of an incrementer or a compare
``mux2``              5 cells    a load or a select with its own select pin, which a metal edit
                                 can wire without an inverter
``slgcp``             2 cells    one clock gate with a test enable, for a new gated register
====================  =========  ==============================================================

A fix that counts, such as a 4-bit count with its clear, takes a flop, an XOR or XNOR and a
NAND or NOR for each bit, and one AOI or mux for the clear. A register-map fix takes a decode
(NAND, NOR), a select into the read data (A22OI or MUX2) and a register bit. Each cluster
therefore holds 18 spares in six row runs (groups), and each run starts with its own tie-low
cell:

=====  ======================================================  ===========  ========
Group  Cells after its ``sg13g2_tielo``                        Tied inputs  Width um
=====  ======================================================  ===========  ========
1      ``sdfrbpq_1``, ``mux2_1``                               8            23.52
2      ``sdfrbpq_1``, ``inv_1``, ``buf_1``, ``buf_4``          8            25.92
3      ``sdfrbpq_1``, ``a21oi_1``                              8            21.12
4      ``slgcp_1``, ``a22oi_1``, ``inv_1``                     8            14.40
5      ``nand2_1``, ``nand2_1``, ``nor2_1``, ``nor2_1``        8            9.60
6      ``o21ai_1``, ``xor2_1``, ``xnor2_1``                    7            12.00
=====  ======================================================  ===========  ========

Six tie cells serve 47 inputs, since the kit's fanout limit of 8 binds a tie cell as it binds
any driver. A cluster is 24 cells and 106.6 um of row. Three of its 18 spares are flops (17%,
against 15% of the design's cells).

Count
~~~~~

1% of the 77,255 placed cells is 773. 31 clusters of 24 are 744 cells (0.96%): 558 spares and
186 tie cells, with 93 spare flops and 31 spare clock gates among the spares.

Places
~~~~~~

* 20 core clusters stand along the centre lines of the three logic bands between the macro
  rows, five evenly along the core's width on each line (535.5 um apart). The receive band
  (y 231 to 423 um) has its line at 327 um, and the transmit band (885 to 1047 um) at 966 um.
  The buffer band (1238 to 1731 um) is 493 um tall and has two lines, at 1361 and 1608 um.
  Inside a band the farthest cell then lies half a pitch and half a line's share of the band
  from a cluster: 268 + 96 = 364 um in the receive band and 268 + 123 = 391 um in the buffer
  band.
* 5 clusters go among the registers of ``rx_clk``. Three of them stand beside ``rx_frame``, at
  its register nearest to the mean of its registers, for the planned change below. The other
  two go farthest first, each at the register farthest from the clusters so far.
* 3 clusters each go among the registers of ``tx_clk`` and ``time_clk``, farthest first from
  the register nearest to the domain's mean.
* Each group of a cluster takes the free run (the sites that fill cells hold) nearest to the
  cluster's place that is long enough for it.

No signal wire crosses an SRAM below Metal5, so the spare check measures reach as a path round
the macros on a 5 um grid, not as a straight distance. The worst paths lie in the channels at
the ends of the macro rows. A cell in the east channel halfway between the receive and transmit
lines is 320 um from either line and up to 268 um east of the last cluster, so about 590 um.
The plan's figures, which the check holds the final DEF to, are these:

==============================================  =========  ====================================
Reach                                           Plan (um)  Derivation
==============================================  =========  ====================================
cell of a cluster to the cluster's centre       80         the nearest long enough free runs
                                                           on the r21 rows, about 70 um
any standard cell to the nearest cluster        620        about 590 in the end channels
any standard cell of the core region to a core  620        the same lines, core clusters only
cluster's spare flop
... of the rx region to an rx spare flop        500        483 among the registers on the r21
                                                           layout, and the cells between them
... of the tx region to a tx spare flop         560        496 among the registers, and the
                                                           cells between them
... of the time region to a time spare flop     360        318 among the registers, and the
                                                           cells between them
==============================================  =========  ====================================

A standard cell's clock region is the clock domain of the register nearest to it. A register's
domain is the root clock mux that its clock pin traces back to, as in the scan stitch. The check
also prints, for each cluster, the nearest net of its domain's clock tree that has room for one
more load. It judges no figure for it.

The planned change
~~~~~~~~~~~~~~~~~~

The next planned change counts in ``CORE_LOST`` the frames that the far end sends while the
receive side is frozen or in reset (*Design review*, E2). While ``rx_clk`` runs, a count on
``rx_clk`` under the keep reset, which neither a freeze nor a receive reset clears, can take
them. The far end holds at most the three credits that the block advertises, so a 4-bit count
is enough.
``CORE_LOST`` itself is kept on ``time_clk`` in the reset controller, which adds the core's held
count at a core stop. One synchronizer brings the receive side's level into that domain, and
the held 4-bit count is added through the same adder at a later event, when the core's held
count is zero.

==================  =====================================================  =====  =====
Side                Cells                                                  Flops  Gates
==================  =====================================================  =====  =====
receive, counting   4 count bits, a level flop that the synchronizer       5      16
                    reads; per bit an XOR or XNOR and a NAND or NOR for
                    the carry and the frame term, an AOI or mux for the
                    clear
receive, frame      a start-of-frame decode at the PCS inputs, for the     0      10
term                case that no existing start-of-frame net toggles
                    while the receive side is in reset
time, adding        two-flop synchronizer, an edge flop, an OR of the      3      10
                    held count into the low four bits of the adder's
                    operand (a NOR2 and an inverter a bit), and the add
                    enable
==================  =====================================================  =====  =====

The three clusters beside ``rx_frame`` hold 9 flops and 30 gates besides 6 inverters and 6
buffers (3 MUX2, 3 A22OI, 3 A21OI, 3 O21AI, 6 NAND2, 6 NOR2, 3 XOR2 and 3 XNOR2), so the
receive side of that change fits in them, frame decode included. The time side fits in the
three time clusters (9 flops, 6 NOR2 and 6 inverters among their gates), the nearest of which
stands about 140 um from the registers of ``CORE_LOST``.

Ties, clocks and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every input of a spare is on the net of its group's own tie-low cell, which stands at the
  west end of the same row run. A metal edit frees any input by cutting its branch of that net,
  and the tie cells of other groups are untouched. A spare inverter on the tie net gives a
  logic 1.
* A spare's outputs are left unconnected, so no released net gains a load.
* A spare flop's clock, reset, scan enable, scan input and data are all on the tie net. It is
  held in reset with its clock low, and the clock gate's clock, enable and test enable are low
  too. No clock, reset or scan tree gains a sink, and no scan chain changes. A spare flop that
  a later fix uses stays off the chains unless that fix also cuts one, since joining a chain
  needs its scan input and enable wired to a neighbour of that chain.
* Every spare, tie cell and tie net is ``dont_touch`` in the database, so that no repair uses,
  sizes or removes one, and every spare is fixed in place (``FIXED`` in the DEF).
* The spare stage holds every released cell fixed, routes only the tie nets and fills the rows
  again. It stops if a released cell moved. The spare check fails on any difference from this
  plan (``tests/cases/spare_check.sh`` shows it failing).

Far count in metal
------------------

Release 1.3 counts in ``CORE_LOST`` the frames that the far end sends during a core stop
(*Interface and register specification*, Core stop count, Frames sent during the stop). The
change is made on the release 1.2 routed layout in metal alone: 56 spare cells of eight clusters
take the new logic, and no cell is added, moved, resized or removed. ``eco/far_map.txt`` gives
each cell of the change its type and clusters, and the stage (``eco/far_stage.tcl``) takes the
nearest free spare of that type to the released cells that the cell joins.

=================  ================================================  =====  =====  =============
Part               Logic                                             Flops  Gates  Clusters
=================  ================================================  =====  =====  =============
delay line         two flops without reset after the SOF decode      2      1      core_5, rx
window             armed flag and a delayed freeze, both cleared     2      5      rx_0 to rx_2
                   with the count; the missed term (A21OI)
count              4 bits, XOR, XNOR and NAND carry chain, a leaf    4      14     rx_0 to rx_2,
                   buffer, a buf_4 for each bit towards the reset                  core_5
                   controller
clear on rx_clk    two-flop reset synchronizer, OR with test_mode    2      3      core_5
``RX_LOST`` hold   ``running_q`` OR the window into the SOF cut      0      2      core_5
take and clear     take one cycle after the link comes up, clear     2      6      time_0,
                   one cycle later, OR with test_mode, buf_4                       time_2,
                                                                                   core_10,
                                                                                   core_15
adder operand      the core's low four bits OR the far count gated   0      13     core_10,
and enable         with the take, and the adder's enable OR the                    core_15,
                   take                                                            time_0
=================  ================================================  =====  =====  =============

* Operand: the core's count bits have the least slack of the change's paths, since they run
  through the adder's carry chain within the 7.843 ns bound of their crossing. Each reaches the
  adder through an inverter and a NAND (or an AOI and an inverter) in the cluster beside the adder,
  core_10 for bits 1 and 2 and core_15 for bits 0 and 3, and the far count is gated with the take
  in time_0. A MUX2 in time_0 cost 0.69 ns on bit 2 and failed setup by 0.089 ns.
* Clocks: each rx flop takes the nearest leaf of the rx tree that keeps one load below the fanout
  limit, within 100 um (leaves 29, 31, 33 and 35). The count and the second delay stage take a
  spare buffer on the trunk net above those leaves (``clknet_5_6__f``), so that they arrive with
  the leaves' sinks. The time flops take leaf 45 of the time tree, 140 to 160 um away, since every
  time leaf near the reset controller is full.
* Resets: the time flops take the nearest net of the time reset tree with room. The rx count,
  window and delayed freeze are cleared by the reset controller's clear through a reset
  synchronizer on rx_clk, since every domain releases its reset on its own clock. The delay line
  has no reset, as its RTL.
* Scan: the 10 rx flops join the rx chain between ``u_rx_frame.u_sync_cfg_req.sync_q`` and
  ``u_rx_frame.u_sync_cfg_req.meta_q``, those behind the leaf buffer first, and the two time flops
  join the time chain between ``u_time_base.lead_q[20]`` and ``u_time_base.lead_q[2]``. Each flop
  takes its scan enable from the nearest net of the scan enable tree with room and of its
  polarity.
* Crossing: the held count reaches the adder through four buf_4 drivers, about 1 mm. It is stable
  from two rx_clk edges after the receive side's release until the clear, and the take follows
  the link up, which needs the rx levels through their sync_cells.
* Routing: only the 122 nets whose pins changed are routed again, with every cell fixed and the
  fill kept.
