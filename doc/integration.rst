Integration notes
=================

These notes are for the chip team that places eight copies of ``fc_port`` around the
crossbar. ``fc_port`` is one flat hardened block in IHP SG13G2 with 14 SRAMs, four
functional clocks (``core_clk``, ``rx_clk``, ``tx_clk``, ``time_clk``) and ``scan_clk`` in
mode ``shift``. The port behaviour is in *Interface and register specification*. What follows
is what the chip and the crossbar must do for the block to work as specified.

Release 1.1 is a functional ECO of release 1.0 on its routed database (run r21). Its ports,
pins, outline, supply grid, placement and clock roots are those of release 1.0, and its views
are in ``views/1.1``. What it changes for the chip is listed in Release 1.1 below. Release 1.2
adds spare cells to the release 1.1 layout (run r22), with its views in ``views/1.2``, and
Release 1.2 below gives them and the way a metal-only ECO uses them. Release 1.3 makes the
first such ECO on the release 1.2 layout (run r23), with its views in ``views/1.3``, and
Release 1.3 below says what it changes. Release 2.0 is a new layout of the block built from
synthesis with clock gates (run r24) and rebuilt with six faults at the ports mended (runs r25
to r27), a drop-in for release 1.3, with its views in ``views/2.0``, and Release 2.0 below says what it
changes.

Every figure names the run it comes from. The tables are written by scripts from the final
DEF and from the whole sign-off of that DEF (``make integration-tables RUN=name``), so they
follow the layout. The tables below are those of run r27, the release 2.0 layout at
the specified outline (die 2697.60 x 1934.04 um).

Crossbar
--------

* The crossbar holds 32 beat credits for each port once that port's ``fab_ready`` is
  high, and sends a beat to the port only with a credit. It reloads 32 credits at each
  rise of ``fab_ready``.
* The port holds 32 credits of the crossbar's input to it, reloaded at each rise of
  ``fab_ready``. The crossbar pulses ``fab_out_credit`` once for each beat it has freed.
* When ``fab_ready`` falls the crossbar discards any partial frame that it received from
  the port and sends nothing more to it until ``fab_ready`` rises again.
* The crossbar routes a frame by the ``D_ID`` in its first header word and delivers it to
  the destination port with ``fab_in_qid`` equal to the ``fab_out_qid`` that the source
  port gave. It carries the prefix beat unchanged.
* Configuration frames (TYPE ``FE``) reach the port on ``fab_in`` and the answers leave
  on ``fab_out`` with qid ``CFG_QID``. The crossbar routes the answer by its ``D_ID``,
  which is the request's ``S_ID``.
* A crossbar that runs a port's output frames in order must expect that a port whose
  frame buffer has been full for ``FULL_TIMEOUT`` core cycles discards whole data frames
  until it has room again.

Pins
----

The PCS pins are on the west edge, the crossbar pins on the east edge, and the sync master,
control and test pins on the north edge. Signal pins are on
Metal3 (west and east) and Metal2 (north). The supply pins are the block's TopMetal1 straps,
which run the full core height.

.. include:: generated/pins.rst

``core_clk`` enters at the middle of the east edge, and its root mux and root gate are fixed in
the row next to the pin. ``scan_clk`` enters just above it and reaches all four root muxes
through a trunk of clock buffers. The rx, tx and time root muxes are placed with the logic they
clock, so the wire from ``rx_clk``, ``tx_clk`` and ``time_clk`` to their muxes (up to about
2 mm for ``rx_clk``) is part of the block's insertion delay below. The chip only
has to bring each clock to its pin.

Timing at the boundary
----------------------

Sign-off times the block flat at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners with a 5% derate on cells and nets, every input driven by
``sg13g2_buf_4`` and every output loaded with 20 fF. Arrivals are in ns from the clock pin.

.. include:: generated/boundary_timing.rst

* The crossbar budgets (5.1 ns in and out) count from the block's mean core clock arrival at
  its registers, 2.137 ns slow, 1.382 ns typical and 0.947 ns fast in run r27 (1.789, 1.143 and
  0.781 ns in release 1.3, run r23). The chip's core
  clock tree must therefore give the crossbar's registers the same arrival, that is the
  arrival at this block's ``core_clk`` pin plus the mean arrival above, within the crossbar's
  own skew allowance. The block's clock check holds the latest register clock to 3.0 ns in
  the core domain and 2.7 ns in the others, in both modes.
* The PCS budgets (3.8 ns) and the sync master's (4.5 ns) count from the clock pins. The chip
  must deliver ``rx_data``, ``rx_k`` and ``rx_cv`` within 3.8 ns of the ``rx_clk`` edge at the
  block's pin and hold them until that edge, and its path from ``tx_data`` and ``tx_k`` to the
  PCS may take up to 3.8 ns, counted from the ``tx_clk`` edge at the pin. The sync master's
  pins work the same way with 4.5 ns on ``time_clk``.
* ``por_n``, ``port_en`` and ``rx_los`` are asynchronous. Only the wire to their
  synchronizers is timed (at most 10 ns), and they have no hold check.
* In ``func`` the scan ports are timed against half a period of their chain's clock, only
  to leave no port unconstrained. ``scan_in`` is ignored in functional operation, and
  ``scan_out`` shows the last register of its chain.

Clocks and resets
-----------------

* The four functional clocks are asynchronous to each other. Every crossing inside the block
  goes through a synchronizer or a handshake, so the chip may run them from unrelated sources.
  Sign-off takes the default 50% duty cycle of each clock.
* ``time_clk`` must never stop while the block is in use, because it runs the reset
  controller.
* ``rx_clk`` is the only clock that may stop in operation (*Interface and register
  specification*, Ports), and ``rx_clk`` may stop only on loss of sync, while ``rx_los`` is
  high. The block stops its rx domain on ``rx_los``, resets it once the domain acknowledges
  or after 64 ``time_clk`` cycles in which ``rx_clk`` shows no activity, and waits for the
  clock to return.
* The reset controller gates ``core_clk`` and ``tx_clk`` inside the block while their domains
  are stopped, so the chip needs no gate of its own for them.
* ``por_n`` low, ``rx_los`` high and ``port_en`` low must each last at least 8 ``time_clk``
  cycles, or they may be missed. Once taken, a domain reset is held for at least 64
  ``time_clk`` cycles.

Power
-----

The block's supply pins are its TopMetal1 straps, 106 for ``VDD`` and 106 for ``VSS`` in run
r27 (table above). Inside the block the straps feed Metal5 straps and the Metal1 rails. The
block draws nothing on TopMetal2 (no wire above Metal5 for signals, none above TopMetal1 for
supplies), and its abstract leaves TopMetal2 open.

.. include:: generated/power.rst

*Block specification*, Power grid, gives each rail a static drop of at most 2.5% (30 mV of
1.2 V) at the typical corner, fed at the TopMetal1 pins. The block used 0.033% of it in run r27
(0.055% in release 1.3), which leaves 2.467% (29.6 mV) for the chip's grid, so the chip must
provide the following on TopMetal2:

* straps across the block for ``VDD`` and ``VSS`` that cross every TopMetal1 strap of their net
  and join it with TopVia2. The block's drop was computed with all 106 strap pins of each rail
  held at the supply, so a strap left unjoined voids that figure.
* a drop of at most 29.6 mV per rail from the chip's supply to the TopMetal1 pins of every copy
  at the workload current (53.8 mA a block in run r27, about 0.43 A for eight copies; 78.3 mA
  in release 1.3), or a smaller share if the chip keeps part of the 2.5% for its bumps and pads.

The drop is static. Dynamic drop, glitch power and the current at peak activity were not
measured, so the chip grid should hold a margin over these figures.

Fill and density
----------------

The block's GDS contains no metal, Activ or GatPoly fill, and the sign-off did not check
density. The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block, and
only TopMetal2 is left open. A fill step that reads the abstract therefore sees no room on any
layer but TopMetal2, so the chip must fill over the block from the block's own GDS after the
merge, on every layer that the kit's density rules cover (Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2), and then check density over the whole chip.

The kit's density deck, run on the GDS of run r18 alone (``run_drc.py --density_only``, the
block's extent taken as the chip area), shows how far the block is from the rules without fill.
Run r18 had the larger die from before the outline was planned again, and the deck was not run
on run r19.

==========  ==============  ===================  ======================================
Layer       Density %       Kit's global range   Markers of the 800 um window rule
                            %                    (at least 25%)
==========  ==============  ===================  ======================================
Activ       31.7            35 to 55             n/a
GatPoly     23.9            at least 15          n/a
Metal1      24.7            35 to 60             17
Metal2      15.8            35 to 60             35
Metal3      18.9            35 to 60             34
Metal4      19.6            35 to 60             34
Metal5      15.9            35 to 60             35
TopMetal1   28.0            25 to 70             n/a
TopMetal2   0.0             25 to 70             n/a
==========  ==============  ===================  ======================================

Activ and Metal1 to Metal5 are under the global minimum and fail the window rule over most of
the block, so the chip's fill over the block must reach at least 35% on those layers. TopMetal2
holds only what the chip puts there, its grid and fill.

The 14 SRAMs are the kit's macros and were treated as black boxes by DRC. Their LEFs obstruct
Metal1 and Metal3 over the whole macro and Metal2 and Metal4 in part, and nothing above Metal4.
Fill over an SRAM should stay off the layers that its LEF obstructs (Metal1 to Metal4) and may
use Metal5, TopMetal1 and TopMetal2 where the block's straps over the macro (Metal5, 2 um wide
every 15 um) leave room.

Test
----

Every register is a scan flop on one of eight chains, each in one clock domain, so no chain
needs a lockup latch.

.. include:: generated/scan_chains.rst

The shift protocol is:

* ``test_mode`` high selects ``scan_clk`` in every root mux, makes the core and tx root gates
  transparent, holds every domain reset inactive and disables the SRAMs.
* ``scan_en`` high makes every scan flop load its scan input. Both pins are static in shift,
  so they must settle while ``scan_clk`` is stopped.
* ``scan_clk`` (25 MHz, 40 ns) then shifts every chain. The root muxes block the functional
  clocks, and the scan shift bench runs with them stopped.

In functional operation ``test_mode`` and ``scan_en`` are both held at 0. Neither has a timed
path in ``func``, and ``por_n``, ``port_en`` and ``rx_los`` can toggle during shift without
disturbing a chain (scan shift bench on the routed netlist).

Mode ``shift`` has no timing model of its own in the hand-off views, so the chip times the scan
ports and ``scan_clk`` from the constraints of mode ``shift``, which are these:

* ``scan_clk`` has a 40 ns period with 1.2 ns of setup uncertainty and 0.05 ns of hold
  uncertainty, and reaches every register through the block's domain trees (arrivals above).
* Every input but ``scan_clk``, ``test_mode`` and ``scan_en`` (the scan inputs, and the
  functional inputs, which are plain data in this mode) may arrive up to 10 ns after the mean
  ``scan_clk`` arrival at the registers and must hold until that arrival (minimum 0).
* Every output is given 10 ns outside the block, counted from the same mean arrival, with no
  hold requirement beyond 0.

A chip that joins the chains of two copies, or of a copy and its own logic, must time that
joint itself with the arrivals above, because the block's budgets assume a tester at the
pins. Capture cycles (``scan_en`` low with ``test_mode`` high) are not timed by the sign-off.

Release 1.1
-----------

* Register map: ``CORE_LOST`` (space 6, offset 4) keeps its address, width and reset, and
  counts every frame of the Core stop count of the *Interface and register specification*.
  Release 1.0 left out a received frame still arriving at the stop or committed after edge
  F+4, a frame cut by an rx stop at the freeze, and a configuration request whose answer was
  not sent whole. The time base also takes no receive record while the rx working half is
  reset with the core, so the stray record (id 0, time 0) that release 1.0 could give after
  a core stop is gone. No other register changes.
* Core stop: the acknowledge comes at edge F+8 while ``rx_clk`` runs, as before, and at
  edge F+32 at the latest when it is stopped. The reset sequence that follows is unchanged.
* Abstract: the LEF of release 1.1 is identical to release 1.0's, antenna figures included.
  The ECO moved no released cell, and the router took new paths for only 5 of the 378 port
  nets (``scan_in[0]``, ``scan_in[1]``, ``sync_rec_id[0]``, ``sync_rec_id[2]`` and
  ``sync_rec_time[20]``), inside the block.
* Timing models: the ports' arcs agree with release 1.0's models. Against flat timing of the
  ECO layout, the 1.1 models are within 13 ps on the budgeted ports and read the control
  inputs up to 0.70 ns optimistic, as in release 1.0 (run r21, ``make compare-models`` on the
  ECO layout). The internal ``time_clk`` minimum period of the slow model rises from 7.224 ns
  to 7.508 ns, from the receive record hold, and stays under the 10 ns period. The mean core clock
  arrival at the registers, which the crossbar budgets count from, moves by 1 ps or less
  (1.789, 1.143 and 0.781 ns at slow, typical and fast, against 1.788, 1.142 and 0.780 ns).

Release 1.2
-----------

Release 1.2 is the release 1.1 layout with 31 clusters of spare cells in its free sites (run
r22). Function, registers, ports, pins, outline, the place of every released cell and the clock
tree are those of release 1.1. The plan of the clusters is in the floorplan notes, section
Spare cells.

.. include:: generated/spares.rst

The extent of a cluster is the box round its cells. The last column of the first table is the
distance from the cluster's centre to the nearest net of its region's clock tree that has room
for one more load.

* Abstract: the LEF of release 1.2 has the pins, shapes and obstructions of release 1.1. Only the
  antenna figures of three pins differ (``rx_los``, ``sync_corr[24]`` and
  ``sync_rec_time[27]``), whose nets the router moved aside for the tie nets, inside the block.
* Every spare and tie cell is ``FIXED`` in the DEF and ``dont_touch`` in the database. A tool
  that reads the netlist and SPEF should take ``spare_*`` as ``dont_touch`` too, so that no
  repair uses or removes a spare.
* Spare flops are held in reset with their clock low, and stand on no scan chain. The chains
  and their lengths are those of release 1.1.
* Fill and density stay with the chip. The block leaves TopMetal2 to the chip, so the chip fills
  over the block after the merge, as Fill and density says.

Metal-only ECO with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix that needs only cells that the clusters hold is made in metal alone, starting from
the release 1.2 database (``make spare``). ``eco/spare_trial.tcl`` does the same steps for one
buffer in each clock region and is the starting point.

#. Choose the spares from the table above, in the cluster nearest to the logic that the fix
   touches. A fix that needs a logic 1 takes a spare inverter on its tie net.
#. Open an incremental global route on the final database, before the first edit.
#. For each spare: clear ``dont_touch`` on it and on its group's tie net, take the inputs that
   the fix uses off the tie net, connect them and the outputs to the fix's nets, and set
   ``dont_touch`` again. Unused inputs stay on the tie net. A spare flop takes its clock from
   the nearest net of its domain's tree that has room, and its reset from the domain's reset
   net. Its scan input and enable stay on the tie net unless the fix also cuts a chain.
#. Destroy the wires of every net whose pins changed, close the incremental route and run the
   detailed router. No cell is added, moved or removed, and fill stays where it is.
#. Stream the GDS, and sign off with a configuration whose ``[frozen]`` table starts from the
   release 1.2 DEF and keeps ``base_layers`` (as ``signoff/fc_port_eco2_trial.toml`` does),
   with the function, timing and layout checks of a full sign-off. A fix that clocks a spare
   flop also reruns the clock check, since the new sink moves the skew of its leaf.

The trial joined the input of one weak buffer in each clock region to the output net of a
register beside it, with the buffer's output left open (run r22,
``runs/r22_spare_cells.rst``). Its sign-off of the frozen base layers, routing and DRC passed.

Release 1.3
-----------

Release 1.3 is the release 1.2 layout with new metal only (run r23). It counts in ``CORE_LOST``
the frames that the far end sends while the receive side is frozen or in reset at a core stop,
which releases 1.1 and 1.2 lost without a count. Every cell, its place and the fill are those of
release 1.2. The floorplan notes, section Far count in metal, give the mapping.

.. include:: generated/far_spares.rst

* Software: ``CORE_LOST`` now rises in two steps at each port disable. The first comes at the
  core's acknowledge, as in release 1.1. The second comes one ``time_clk`` cycle after
  ``STATUS[0]`` (``link_up``) rises after the restart and adds the frames that the far end sent
  during the stop. Software that accounts for a port disable therefore reads ``CORE_LOST`` once
  ``STATUS[0]`` is set again. While the link stays down the second step is held, and a second
  port disable before the link comes up adds its frames to the same step. Each step is at most 15
  frames while the far end keeps to its credit; the counter itself is 32 bits wide as before.
* Software cannot tell release 1.3 from 1.2 by a register, since ``ID`` is the same in every
  release. The chip's own release record has to say which count a part has.
* ``RX_LOST`` no longer counts a SOF that the PCS presents while the rx working half is in reset
  inside a core stop's window (a loss of sync during a port disable), because ``CORE_LOST``
  counts it now. Outside such a window ``RX_LOST`` is unchanged.
* Scan: the ten used rx flops join chain 5 and the two time flops join chain 7, so those chains
  have 959 and 798 flops (table Scan chains above). The chip's test program must take the new
  lengths. Every other chain is unchanged.
* Abstract and models: the LEF of release 1.3 equals release 1.2's. The timing models differ from
  release 1.2's by a few picoseconds in the arcs of the ports, from the rerouted nets.
* Spares: the unused spares of the table in Release 1.2 stay as they were, tied and fixed. The
  table above lists the 56 that release 1.3 uses, which a later fix must not take.

Release 2.0
-----------

Release 2.0 is a new layout of the block, built from synthesis (runs r24 to r27), with the
function of release 1.3, six faults at the ports mended, and clock gates in the core that
synthesis infers from the register enables (*Block specification*, Clock gating). It is a drop-in
for release 1.3: the outline, the pins, their order, layers and shapes are those of release 1.0,
which every release 1.x keeps, and its LEF has the pins and outline of release 1.3's. The register
map and the ports are those of release 1.3. The tables above are those of release 2.0, and its
views are in ``views/2.0``.

The mends change these rules of the *Interface and register specification*, which the chip's
software and the crossbar see:

* A frame taken in the first ``rx_clk`` cycles after an rx reset or power-on carries the tick of
  its SOF, where release 1.3 gave tick 0 (Resets).
* A frame stored in the ingress buffer, or dropped there for lack of room, as ``rx_clk`` stops is
  counted in ``RX_FRAMES`` or ``RX_OVERFLOWS`` once the clock runs again (Resets).
* A configuration request cut by a SOF gets no answer if its answer had not started, and
  otherwise an answer ended at once, with an error beat for every command not received, so that
  its beats match its ``LENGTH``. A cut request is not counted in ``CFG_FRAMES``, and no frame to
  the crossbar waits on it (Frames from the crossbar).
* A ``POL_STATE`` write that meets a decision of its VL stands, and the next decision reads it
  (Requests that meet).
* Every frame counted in ``RX_LOST``, a frame that an rx stop cuts or a SOF word taken while the
  rx working half is in reset, is counted in ``CORE_LOST`` as well at a port disable, unless an
  answer to a read of ``RX_LOST`` taken after the count rose has left on ``fab_out`` before it
  (Core stop count). Software that reads ``RX_LOST`` before a port disable and ``CORE_LOST``
  after it sees each such loss once.
* A sync frame whose time has been asked for always leaves with its SOF, so every transmit
  record has its frame. At a transmit stop such a frame ends with EOFa and counts in ``TX_LOST``,
  not in ``TX_ABANDONED``, and at a link reset its SOF and EOFa go before the first LR or LRR
  (Transmit, Resets).

The layout:

* Power: 64.6 mW on the workload at the typical corner, against 94.0 mW in release 1.3, and 46.4
  mW idle (link up, idle words both ways, no frames), against 81.4 mW. By kind on the workload:
  registers 30.3 mW (56.9), clock network with its gates 16.4 mW (19.0), SRAMs 14.7 mW (14.7) and
  other logic 3.2 mW (3.4). The workload current falls from 78.3 to 53.8 mA a block. The power
  varies more with traffic than before: an idle port now draws 72% of a loaded one, against 87%
  (run r27).
* Clock arrival at the crossbar ports: the mean core clock arrival at the ``fab_`` port
  registers is 2.137, 1.382 and 0.947 ns at the slow, typical and fast corners, 0.347, 0.239 and
  0.166 ns later than release 1.3's. That is over the 0.1 ns at which the chip's crossbar budgets
  would need no change, at every corner (``signoff/pending``, ``port_arrival``). A chip that drops
  2.0 in for 1.3 must delay the crossbar's core clock by that much, or take the difference out of
  the crossbar's 5.1 ns budgets on both sides, and check its hold to the block's inputs with the
  earlier crossbar clock. Every register on a port path lies within 0.164 ns of the mean
  register clock arrival at every corner (the sign-off's clock check, run r27).
* Timing models: the Liberty models of ``views/2.0`` are written from the 2.0 layout as before,
  one corner a session. Their arcs at the crossbar ports follow the later core tree, and the
  view constraints name ``u_cfg_unit.time_wdata_q[17]`` as the core reference register.
* Scan: the chains are stitched afresh in the same eight domains and strips, with 1,885 or 1,886
  flops in each core chain and 982, 553 and 798 in the rx, tx and time chains (table Scan chains
  above). The test program must take the chains' new lengths. In ``shift`` every local gate is
  open through ``scan_en``, so shift needs nothing new from the tester; in a capture cycle the
  gates follow their functional enables.
* Spares: release 2.0 has its own 31 clusters of the release 1.2 mix, none used, in places of
  its own layout. The spare table of Release 1.2 and the far count table of Release 1.3 do not
  describe release 2.0; a later metal-only fix of 2.0 starts from its final database.
* The release 1.3 far count and the release 1.1 core stop count are synthesized logic in release
  2.0, so neither takes a spare cell.

Hand-off views
--------------

``make views`` builds the GDS, the LEF abstract, Liberty timing models of mode ``func`` at the
slow, typical and fast corners, the netlist, the SPEF and the constraints of both modes. Each
timing model is written in a session with only its own corner loaded. The LEF and the models
are also released under ``views/``.

* The views' SDC stand alone. The source constraints count the crossbar, control and scan
  budgets from the mean register clock of the block, which a helper of the sign-off command
  finds. The views' SDC name one register of each clock as ``-reference_pin`` instead, the one
  nearest the mean over every corner (within 5 ps), so one file serves each mode at all corners. They
  are valid with the block's own netlist and parasitics, and they time every endpoint that the
  source constraints time within 5 ps.
* The models agree with the flat routed block within 12 ps on the ports that have budgets
  (run r19, ``runs/r19_views.rst``). ``por_n``, ``port_en`` and ``rx_los`` are bounded by a
  ``set_max_delay -ignore_clock_latency``, and the models read that bound up to 0.7 ns
  optimistic, since they fold the time_clk tree into the arcs. The chip times these three inputs
  with the netlist and SPEF, or with a margin of one time_clk insertion delay.
* The GDS has nothing on TopMetal2, which ``make signoff`` checks, so the kit's TopMetal2 spacing
  rules (TM2.bR among them) concern only the chip's own grid.

Not checked
-----------

* Density and fill in the sign-off. The block has no fill, and the density run of the r18
  GDS alone failed on Activ and Metal1 to Metal5 (see Fill and density). It was not repeated
  on the r19 layout.
* The inside of the SRAMs, which DRC and LVS take as black boxes.
* The stricter copy of the kit's antenna deck, which also counts a driver that is joined only on
  a higher metal, in the sign-off. The kit's own antenna deck and its extra rules run in the
  sign-off of releases 1.2 and 1.3 (runs r22 and r23). The stricter copy ran once on the 1.3
  GDS outside the sign-off and found no marker (run r23).
* The width and spacing of the chip's TopMetal2 straps over the block, and their vias to the
  TopMetal1 straps.
* Dynamic IR drop, glitch power and electromigration.
* Capture in test mode, and crossings in mode ``shift``, which the sign-off did not search.
