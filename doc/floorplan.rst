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

We size the core twice and take the larger result.

* By area: 62% of the synthesized area (cells and macros) needs a core of 4.855 mm2, which
  is 2607 x 1862 um at 1.4:1.
* By the macro rows: row M2 is 3 x 784.48 + 416.64 um of macros with three 20 um gaps,
  2830.08 um in all, and it needs a channel of at least 100 um at each end. The core must
  then be 3030.08 um wide.

The macro rows win. The core is 3032.16 x 2162.16 um (6317 sites of 0.48 um, 572 rows of
3.78 um), 6.556 mm2 at 1.402:1, inside a 10 um margin. The die is 3052.16 x 2182.16 um,
6.660 mm2 at 1.399:1. No power ring is used, so the margin only has to hold the pins.

==========================  ===========  ==============================================
Figure                      Value        Source
==========================  ===========  ==============================================
macro area                  2.004 mm2    5 x 0.1507 (2P 512x32), 8 x 0.1501, 1 x 0.0495
cell area after synthesis   1.007 mm2    ``build/flow/synth/results.txt`` less macros
scan swap                   +0.168 mm2   11,588 flops at about 14.5 um2 each
starting utilization        46.0%        synthesized area over the core
placed utilization          49.7%        cells, buffers and macros over the core
==========================  ===========  ==============================================

The 62% start cannot be reached with these rows. Row S (2801.96 um with its gaps) and row
M2 with its channels are both wider than a 62% core, so a smaller core needs a new macro
plan, such as a fifth row or DESC moved out of the spine. The floorplan check therefore
accepts a starting utilization under 62% only while the core is no wider than the spine
row and its two channels. The rows leave about 1180 um of height for the two bands, and the
cells fill them to under half. A global route of the placed layout, with the clock nets held
out, ends without overflow.

Macro rows
----------

Every signal pin of all three macro types, the 2P 512x32 included, lies on Metal2 along the
bottom edge of the LEF view, and the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright
on Metal4. So R0 turns the pins south and MX turns them north, and the orientations in *Block
specification*, Floorplan, face every pin towards the logic without change.

=====  ==================================  ======  ===========================================
Row    Macros, west to east                Turn    Place
=====  ==================================  ======  ===========================================
N      SCHED_A, FB1, FB0                   R0      on the north core edge, flush east
M2     SCHED_B, DESC, FB3, FB2             MX      spine, centred, 100.8 and 101.1 um channels
M1     TX_EB, POL_PARAM, POL_STATE         R0      spine, TX_EB at the west end of M2 and the
                                                   policer pair flush with its east end
S      ING0, ING1, ING2, ING3              MX      on the south core edge, flush west
=====  ==================================  ======  ===========================================

``flow/macro_place.tcl`` finds each macro by its master and the wrapper name in its path
(``u_ingress_buf.ING0.u_sram``) and places the rows by these rules, with 20 um between
neighbours. The spine height shares the free height between the bands in proportion to the
cell area of their units (receive band: ``ingress_buf``, ``policer``, ``fabric_out``), within
35 to 65% for the receive band. The trial synthesis gives 0.196 mm2 south and 0.730 mm2
north, so the share is held at 35% and M1 stands at y = 703 um.

Halos and keep-outs
-------------------

* Each macro has a 20 um halo. Rows are cut back by it, and a hard placement blockage covers
  the macro and its halo, because global placement does not see cut rows and had left cells
  in halos that legalization then moved up to 250 um.
* A gap between two facing macros narrower than two halos and 20 um is blocked whole. This
  closes the 8 um strip between the spine rows above the policer pair.
* The pocket between TX_EB and POL_PARAM in row M1 and the one above DESC in row M2 keep
  their rows, since each opens onto a band.

Pins
----

=========================  =======  ======  =================================================
Ports                      Edge     Layer   Stretch
=========================  =======  ======  =================================================
``rx_*``, ``tx_*``         west     Metal3  above row S and its halo
``fab_*``                  east     Metal3  below row N and its halo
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
                                                                   half density (618 x 257 um)
``fabric_ports``     port registers of ``fab_*`` (289 cells)       40 um strip along the east edge,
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
of ``sg13g2_buf_16`` every 600 um from a root beside the pin. The core mux hangs on the root.
The rx branch runs down the east strip beside the spine and west along the receive band, and a
branch along the transmit band splits for the tx and time muxes. The trunk is kept out of
repair. The routed repair then runs a second time with the ``shift`` constraints for hold
alone, because in that mode the synchronizer inputs, the chains and the tester ports are paths
of one clock with the trunk's skew between domains.

The tree builder may not copy a root mux, because the trunk ends on exactly one mux in each
domain.

Insertion delay and skew on the routed layout of run r17 (``make clock-check``, latest register
clock pin from the root port):

=======  =====  ===================  ===================  ===============
Corner   Mode   core (limit 3.0 ns)  rx, tx, time (2.7)   worst skew (0.6)
=======  =====  ===================  ===================  ===============
slow     func   1.787                1.507, 1.674, 1.024  0.305 (core)
slow     shift  1.988                2.045, 2.507, 2.010  0.305 (core)
typical  func   1.158                1.004, 1.078, 0.658  0.201 (core)
typical  shift  1.281                1.326, 1.613, 1.299  0.201 (core)
fast     func   0.798                0.710, 0.730, 0.438  0.160 (core)
fast     shift  0.882                0.923, 1.105, 0.898  0.160 (core)
=======  =====  ===================  ===================  ===============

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
0 to 4   core    1861 or 1862 each
5        rx      940
6        tx      545
7        time    796
=======  ======  ==========================
