Run r23: far count of release 1.3 in metal
==========================================

Releases 1.1 and 1.2 lost the frames that the far end sends while the receive side is frozen or
in reset at a core stop, without a count (review row E2). Run r23 adds them to ``CORE_LOST`` by a
metal-only change on the release 1.2 routed database (run r22), from the spare cells that release
1.2 placed for it, and signs the result off under ``signoff/fc_port_eco3.toml``. The rule is in
the specification's Core stop count, Frames sent during the stop, and the mapping in the
floorplan notes, section Far count in metal.

The change
----------

``eco/far_rtl.patch`` adds to ``rx_frame`` a two-flop delay line without reset after the SOF
decode, an armed flag and a delayed freeze, and a 4-bit count of the SOF words that the receive
side does not take from edge R-2 on. The reset controller registers the take one cycle after the
link comes up, adds the count to ``CORE_LOST`` through the existing adder, whose low operand bits
take the count OR the core's bits (zero then), and clears the count a cycle later through a
reset synchronizer on ``rx_clk``. Inside the window ``RX_LOST`` leaves a SOF cut to the far count.

The difference against the release 1.1 synthesis (``scripts/far_diff.py``, with the cone proofs
of ``scripts/eco_diff.py``) names 88 changed endpoints: the 32 bits of ``CORE_LOST``, the 32 of
``RX_LOST``, and the inputs of the 12 added registers. The release's own difference script stops
on an added register whose reset is new, since it was written to clock and reset added cells from
a sibling, so the stage does not use its edit list.

Mapping
-------

``eco/far_map.txt`` is written by hand from the patched RTL, in the spare cells' own types, and
the equivalence proof holds it to the patched RTL. The stage gives each cell the nearest free
spare of its type in the clusters named, from the released cells that the cell joins. The table
of the 56 spares used is ``doc/generated/far_spares.rst``; by cluster:

==========  =====  =========================================================================
Cluster     Cells  Used for
==========  =====  =========================================================================
rx_0        11     count, window, missed term, crossing drivers
rx_1        8      count, delayed freeze, carry chain, crossing driver
rx_2        8      count, delay line, leaf buffer, crossing driver
core_5      8      delay line, reset synchronizer, ``RX_LOST`` hold, crossing driver of bit 3
core_10     5      operand bits 1 and 2 beside the adder, the take
core_15     6      operand bits 0 and 3, the adder's enable, the clear's driver
time_0      8      take and clear flops, far count gated with the take
time_2      2      inverters of the take and the clear
==========  =====  =========================================================================

Three mappings were tried before the one signed off, each judged by the sign-off's timing and
clock checks on the working tree:

* Operand bits as MUX2 cells in the nearest clusters with a MUX2 put bit 2 in time_0, 280 um from
  the adder. Setup failed by 0.089 ns (``u_cfg_unit.lost_count_q[2]`` to
  ``u_rst_ctrl.core_lost_total_q[28]``, through the 7.843 ns bound of that crossing), since the
  MUX2 and its wires cost 0.69 ns there and 0.42 ns even in core_10. The RTL's operand became the
  core's bits OR the gated far count, which the core's zero count at the take makes equal to the
  multiplex, and each core bit now passes an inverter and a NAND (or an AOI and an inverter)
  beside the adder.
* Flops clocked from any leaf with room filled leaf 31 of the rx tree to 8 loads, one of them
  187 um away, and its sinks' clock slew read 240 ps at the typical corner, over 150 ps. With
  the distance bounded to 100 um a full leaf with a 45 um branch still read 157 ps. A leaf now
  keeps one load below the limit, and the count and the second delay stage take a spare buffer.
* That buffer on a leaf delayed its sinks by 0.24 ns and took the scan skew to 0.599 ns. On the
  trunk net above the leaves (``clknet_5_6__f``) the skew is 0.493 ns, as in release 1.2.

The time tree's leaves are inverters, so the time flops stay on leaves; a trunk net there gave
the opposite edge.

Review
------

A fresh review of the first mapping, with the requirements, the specification change, the RTL
patch and the mapping, gave rows M1 to M6 of the design review. M1 (a SOF counted in both
``CORE_LOST`` and ``RX_LOST`` after a loss of sync during a port disable), M2 (a possible glitch
of the missed term at the partner reset) and M4 (the clear released asynchronously to
``rx_clk``) changed the RTL and the mapping. M3, M5 and M6 changed the specification.

Targets
-------

* Cells added, removed, moved and resized: 0, since the change uses spares alone. All four were 0.
* Nets rerouted: the stage routes the 122 nets whose pins changed, and the router may move one
  released net aside for each, so at most 244. The sign-off counted 161.

Timing and clocks
-----------------

==========================  ============  ============
Figure                      r22 (1.2)     r23 (1.3)
==========================  ============  ============
setup slack, slow (ns)      +0.117        +0.093
hold slack, slow (ns)       +0.345        +0.345
hold slack, typical (ns)    +0.177        +0.177
hold slack, fast (ns)       +0.091        +0.091
shift hold, fast (ns)       +0.053        +0.053
clock skew, check (ns)      0.491         0.493
rx skew, check (ns)         0.252         0.283
time skew, check (ns)       0.107         0.110
==========================  ============  ============

The worst setup path is now ``u_cfg_unit.lost_count_q[0]`` to ``u_rst_ctrl.core_lost_total_q[28]``
through the operand gates in core_15, within the 7.843 ns bound of the core to time crossing; in
r22 it was a policer path at +0.117 ns.

Clean checkout
--------------

A clean checkout of commit ``5227006``, with a fresh build folder, ran ``make signoff
SIGNOFF_CORES=7 FAR_SIGNOFF_FLAGS=--record`` from 00:11. It passed releases 1.0, 1.1 and 1.2
(31, 32 and 32 checks) and every check of ``fc_port_eco3`` but the DRC with the kit's extra
rules, which was stopped before it ended, so it gave no verdict for release 1.3.

A clean checkout of commit ``ce84e98``, with a fresh build folder, then ran the same command in
one run from 04:25 to 07:21 (2 hours 56 minutes, 15 cores). The first pair rebuilt r19 and r21
from synthesis with their views and took 1 hour 18 minutes; the second pair built r22 and r23
and took 1 hour 38 minutes. The final DEFs of all four layouts are bit-identical to the working
tree's, and the 1.3 GDS differs from it only in the dates of its library and structure records.
The verdicts, and the checks of ``fc_port_eco3`` that ran longest:

::

    SIGNOFF PASS fc_port: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fc_port_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fc_port_eco2: 32 passed; not applicable: levels, faults
    PASS  equiv        6 of 6 items passed, 4993 s
    PASS  rtl          7 of 7 items passed, 5268 s
    PASS  drc          4 of 4 items passed, 5329 s
    PASS  power        6 of 6 items passed, 5438 s
    PASS  ir           2 of 2 items passed, 5535 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=60813 ... power_mw=93.956 period_ns=7.843 setup_slack_ns=0.092649
             hold_slack_ns=0.053022 timed_endpoints=59682 exceptions=28 excepted_endpoints=1252
    SIGNOFF PASS fc_port_eco3: 31 passed; not applicable: levels, faults, record

``synth_cells`` of ``fc_port_eco3`` counts the cells of the 1.3 patched RTL's own synthesis,
the netlist that its configuration names as synthesized; the layout's cells are those of
release 1.2. The same run
passed the stop and restart seeds 1 to 10 on the 1.3 patched RTL and netlist (0 of 107 missed)
and missed 107 of 107 with the skewed count in each. The 17 rows of ``fc_port_eco3`` that it
wrote are those of ``runs/signoff.csv``.

``signoff run signoff/fc_port_eco3.toml -j 14 --out build/signoff_far_release --release`` on
that checkout, with those rows, then ran from 07:21 to 08:09 (48 minutes):

::

    PASS  antenna      1 of 1 items passed, 1616 s
    PASS  drc          4 of 4 items passed, 1958 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  slack        36 of 36 items passed, 2008 s
    PASS  rtl          7 of 7 items passed, 2653 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fc_port_eco3: 32 passed; not applicable: levels, faults

Every figure equals the recorded one. The extra rules, which the release run leaves out, passed
in the run before it.

Other checks
------------

* Stop and restart seeds 1 to 10 pass on the 1.3 patched RTL and on the 1.3 netlist, 0 of 107
  core stop checks missed in each, and with the skewed count 107 of 107 are missed in each.
* The scan flush on the 1.3 netlist finds chains 5 and 7 at 959 and 798 flops, the others as in
  release 1.2.
* The clock check passes at every corner and mode; the worst clock pin slew is 0.197 ns (core,
  slow). ``tests/cases/clock_pin_slew.sh`` and ``tests/cases/far_spare_check.sh`` show the new
  checks failing.
* The stricter copy of the kit's antenna deck ran to the end on the 1.3 GDS in 19 minutes and
  4.4 GB and found no marker, beside the first clean checkout's sign-offs. It ran again alone on
  the machine on that checkout's 1.3 GDS (``make far-strict-antenna``): 18 minutes 25 seconds,
  at most 4.3 GB in klayout's own log, ``strict antenna deck: 0 markers``.
* CI on a clean clone of commit ``1a5ab0a`` passed in 25 minutes 22 seconds, beside two sign-off
  runs.

Not done or not checked
-----------------------

* No bench case puts a loss of sync inside a window, so the fix of row M1 rests on the proof
  that the netlist equals the RTL and on reading, not on a test.
* No simulation with delays shows the removal of the glitch of row M2.
* The bench accepts 0 or 1 for a SOF taken at R-2 or R-1 just before rx_clk stops (row M3);
  the RTL gives 0.
* The release band, a SOF at the clear, and frames taken between two stops of one window are not
  exercised by a directed case.
