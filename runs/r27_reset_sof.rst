Run r27: release 2.0, every frame of RX_LOST counted at a port disable
======================================================================

The count of run r26 covered the frames that an rx stop or a reset of the rx working half cuts.
``RX_LOST`` also counts a frame whose SOF word the block takes while the working half is in
reset, and that frame had no other count: with a short loss of sync, a far end that starts a
short frame 10 to 15 ``time_clk`` cycles after ``rx_los`` falls, one or two reads of ``RX_LOST``
in flight and ``port_en`` falling 45 to 100 cycles after ``rx_los`` rose, every answer before the
stop carries the error bit, the core reset clears ``RX_LOST``, and ``CORE_LOST`` counts only the
cut reads.

Cause and mend
--------------

In ``rx_frame`` the count for the core stepped on the ingress cut and on a SOF cut at the first
edge of a reset only, while ``RX_LOST`` stepped on every SOF cut. ``eco/rev2_sof_rtl.patch``,
applied after ``eco/rev2_cut_rtl.patch``, makes the count follow every step of ``RX_LOST``:

* The Gray count takes one step per edge. Where an ingress cut and a SOF cut meet on one edge,
  the second step is owed and taken at the next edge. Assertions hold that no second step is ever
  owed and that the count and the owed step equal the low byte of ``RX_LOST``.
* A read takes the low byte of ``RX_LOST`` as the count that its answer shows, so the core's
  count of frames not yet shown needs no timing argument about the edges after the rx restart.

A fresh review of the mend (rows S1 to S5 of ``doc/design_review.rst``) found two double counts,
both seen in simulation on the first version of the patch:

* S1: with a loss of sync holding the working half in reset through a port disable, a SOF word
  taken at edge R-2 or R-1 counted in ``RX_LOST``, so in the core's count, and in the count of
  frames sent during the stop: ``CORE_LOST`` +2.
* S2: a SOF word taken at the edge that releases the working half was received and delivered,
  and also counted in ``RX_LOST``, a fault older than the mend that the mend carried into
  ``CORE_LOST``.

The SOF cut now judges each word three edges after it is taken, at the edge at which the far
count judges the same word and with the same window, and counts it only if the decode did not
pass it on (the decode's own output, not a copy of the reset). The two counts are exclusive by
construction, and an assertion holds it. The review's other rows are stated limits (S3, S4) and
one open case found by reasoning alone (S5).

Testbench
---------

Three directed cases join ``tests/bench/rx_faults_tb.sv``, written from the report, the
specification and the review, apart from the RTL:

* ``reset_sof``: 72 stops, ``port_en`` 45 to 116 cycles after ``rx_los``, one and two reads in
  flight, frame start, payload and lengths stepped with the delay. Each stop must show the frame
  exactly once, and at least one stop must show it in an answer before the stop (14 or 15 do).
* ``far_edge``: the SOF word swept from R-4 to R+9 with the working half in reset through the
  port disable; ``CORE_LOST`` must rise by one and ``RX_LOST`` read 0 after the restart.
* ``release_sof``: the SOF word at the release edge and the two after it, with and without a
  port disable; the frame must be delivered and counted nowhere. It reads the release edge at the
  reset synchronizer, which the netlist does not keep by name, so it runs on the RTL alone.

=================================  ===========================  ==========================
Case, seeds 1 to 3                 copy without the new patch   2.0 copy
=================================  ===========================  ==========================
``reset_sof``                      58, 58 and 57 of 72 counted  pass, none nowhere or twice
                                   nowhere, none twice
``far_edge``                       R-4 and R-3 counted nowhere  pass at every position
``release_sof``                    delivered and in RX_LOST at  pass
                                   the release edge
=================================  ===========================  ==========================

``make test-rev2-faults`` requires all three to fail on the copy without the patch. The other
fault cases, ``read_cut`` included, pass on the 2.0 RTL, and the sign-off testbench needed no
change: its stop and restart seeds 1 to 10 pass on the mended RTL, since its model already counts
every lost receive frame held at a stop.

Weaknesses: ``reset_sof`` meets one clock phase per delay and seed and never sets up the F-1
boundary of an answer on purpose; ``far_edge`` uses minimum frames and one ``port_en`` low time;
``release_sof`` covers one loss-of-sync length and no release of the partner half. None of them
stops ``rx_clk``, and the wrap of the count is not exercised.

Layout
------

The mend changes a few cells of ``rx_frame``, but the placement of the whole block moves, and the
layouts built from synthesis of the mended copy met three faults that the r26 layout had escaped.
Each was read at its cause, and every mend stays in the next layout.

1. The first layout of the first patch passed the timing checks, but the view check failed: no
   ``rx_clk`` register lay within 4.9 ps of the domain's mean arrival at all three corners, and
   the written constraints differed from the source by 5.2 ps against 5.0. That patch was then
   replaced after the review, so the layout was not worked on.
2. The spare check failed on the mended copy: a buffer beside the tx read pointer's Gray
   registers stood 565 um from a tx spare flop against 560 um. The fourth tx cluster is now
   anchored beside those registers (``eco/rev2_spares.txt``), and the tx reach is 440 um.
3. Clock pins of gated banks saw 0.31 to 0.35 ns of slew at the typical corner (limit 0.15 ns).
   Synthesis gives one gate to flops with one enable, and the placer had put some banks on both
   sides of a macro row (``policer`` ``cfg_rdata_q``, ``phase_q`` with ``sum_q`` 1,012 um apart).
   The tree builder gave each such bank one leaf, and no wire below Metal5 crosses an SRAM while
   Metal5 runs east and west, so the routed leaf reached across only round the row's end. Two
   attempts after the tree, a copy of the leaf per group driven from the leaf's input and then
   from its output, put those flops 0.6 and 0.34 ns late (core skew 1.077 and 0.841 ns). A bound
   of 150 um on a cluster's span made the whole core tree 0.12 to 0.2 ns later, and 300 um let the
   tree move the tx mux beside its pin, where the scan trunk's hold-back buffer fell on FB3; with
   no tx buffer that layout still had a 0.35 ns slew on a two-flop leaf across a row. The mend
   that holds is before the tree: the smaller part of a bank split by a row moves beside the
   larger (``eco/rev2_pre_cts.tcl``, 25 flops).
4. The same fault then showed on the ungated core tree, a leaf with seven policer flops and one
   ingress flop 257 um away across a row (0.32 ns). After the tree, such a flop moves to a leaf of
   the same tree on its side within 80 um with room under the fanout limit of 8, or to a copy of
   the nearest leaf on its side hung on that leaf's net (``eco/rev2_post_cts.tcl``, 7 flops, 3
   new leaves). A first version without the 80 um bound put a flop on a buf_1 leaf 284 um away.
5. The scan trunk's hold-back moved with the placement: rx sinks started first, so rx takes two
   buffers and tx one (``FC_SCAN_STAGES``).

The trial layouts of the table are: A, the spare cluster anchored, before the bank mend; B, banks
joined, one rx buffer; C, two rx buffers; D, flops moved to leaves on their side, without the
80 um bound; E, the final layout.

===================================  ========  ========  ========  ========  ========  ========
Figure, slow corner unless given     r26       A         B         C         D         E
===================================  ========  ========  ========  ========  ========  ========
setup slack (ns)                     +0.187    +0.035    +0.112    n/a       +0.405    +0.187
hold slack, fast (ns)                +0.084    +0.079    +0.059    n/a       +0.036    +0.064
typical clock pin slew, worst (ps)   128.6     353.2     145       321       260.4     143
core skew, clock check (ns)          0.538     0.536     0.509     0.559     0.526     0.545
scan skew, clock check (ns)          0.538     0.683     0.608     0.559     0.526     0.545
port arrival over 1.3, slow (ns)     +0.403    +0.269    +0.342    n/a       +0.351    +0.347
port arrival over 1.3, typical (ns)  +0.262    +0.181    +0.233    n/a       +0.240    +0.239
port arrival over 1.3, fast (ns)     +0.169    +0.120    +0.161    n/a       +0.167    +0.166
===================================  ========  ========  ========  ========  ========  ========

The figures of the trial layouts come from ``signoff run --only slack,clocks,electrical,crossings``
and the project's clock check; n/a marks a figure that was not read, and the typical slews of B
and C are the clock check's. Between C and D, the first leaf move allowed leaves of up to 11
flops and failed the sign-off's fanout limit of 8. Layout E passes all four sign-off checks and
the clock check, and its port arrival is below run r26's at every corner, by 3 ps at the fast one.

Sign-off
--------

In the checkout at commit ``7799da3``, ``make signoff SIGNOFF_CORES=8 REV2_SIGNOFF_FLAGS=--record``
ran in 2 hours 18 minutes, the release 1.0 layout included, with ``signoff run
signoff/fc_port_rev2.toml --release -j 6`` beside it and, for 34 minutes, a CI run on a clean
clone of the same commit (``CI PASS`` in 34 minutes 26 seconds). Every check ahead of the
sign-off passed: the clock check (core and scan skew 0.545 ns), the views and their checks, the
stop and restart seeds 1 to 10 on the 2.0 RTL and netlist (0 of 107 core stop checks missed, the
skewed count 107 of 107 missed), the M1 case, the fault cases on the RTL and the netlist and
their failing runs without the mends, and the idle figure (46.36 mW against 48.83 mW). The lines
of the sign-off:

::

    PASS  bench        19 of 19 items passed, 2181 s
    PASS  slack        36 of 36 items passed, 3833 s
    PASS  clocks       19 of 19 items passed, 6153 s
    PASS  mutants      2 of 2 items passed, 6538 s
    PASS  drc          4 of 4 items passed, 7761 s
    SIGNOFF PASS fc_port_rev2: 31 passed; not applicable: levels, faults, record
    FAIL: core_clk port arrival fast_1p32V_m40C: 0.947 ns against 0.781 ns, +0.166 ns (bound 0.1 ns)
    port arrival: open, as signoff/pending lists it

The release run ended ``SIGNOFF PASS fc_port_rev2: 32 passed; not applicable: levels, faults`` in
2 hours 12 minutes; its record check found the figures within 2% of the rows of run r26, since
the new rows were written only at the end of the other run. It left the kit's extra rules out,
as it does for a release of over 10,000 cells; they passed in the other run.

=================================  ============  ============
Figure                             r26           r27
=================================  ============  ============
setup slack, slow (ns)             +0.187        +0.187
hold slack, fast (ns)              +0.084        +0.070
shift hold slack (ns)              +0.115        +0.064
core and scan skew, check (ns)     0.538         0.545
typical clock pin slew (ps)        128.6         139.4
port arrival, slow (ns)            2.193         2.137
workload power (mW)                64.90         64.61
idle power (mW)                    46.58         46.36
static IR drop (%)                 0.030         0.033
cells synthesized                  48,742        48,823
mutants caught                     27 of 30      27 of 30
line / branch coverage (%)         96.7 / 94.0   96.7 / 94.0
=================================  ============  ============

Every target that run r26 met is met, and the port arrival, still over its 0.1 ns bound and in
``signoff/pending``, is below run r26's at each corner. The surviving mutants are those of run
r26 (4, 5 and 14).

What stays open or unchecked:

* The port arrival margin against run r26 is 3 ps at the fast corner. No attempt was made on the
  arrival itself.
* Shift hold slack fell from +0.115 to +0.064 ns and typical clock slew rose from 128.6 to
  139.4 ps; both meet their limits and were not worked on.
* Review row S5 (a SOF word counted by the far count between its addition and its clear) is
  open, found by reasoning and not simulated. Row S3 is a stated limit of a stopped ``rx_clk``.
* Neither tree fix is checked by a test of its own: the clock check and the sign-off's slew limit
  judge their result on this layout.

Clean checkout
--------------

A clean checkout of commit ``c7a2242``, with a fresh build folder, ran ``make -j3 signoff
SIGNOFF_CORES=7`` from 20:50, with no flag, so that each sign-off's record check held its
figures within 2% of the committed rows of ``runs/signoff.csv``. ``make signoff`` runs three
waves, each a make with two jobs: releases 1.0 and 1.1, which rebuilt r19 and r21 from synthesis
and ended at 22:22 (1 hour 32 minutes); releases 1.2 and 1.3, which built r22 and r23 and ended
at 00:15 (1 hour 53 minutes); and release 2.0 alone, which built r27 from synthesis of its copy
with its checks and simulations, then signed it off. For the first 25 minutes a CI run shared the
machine; ``free`` read up to 44,539 of 48,327 MiB in use, and that CI run was stopped. A second CI run,
on the same commit, passed in 29 minutes 5 seconds beside the 2.0 wave. The verdicts:

::

    SIGNOFF PASS fc_port: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fc_port_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fc_port_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fc_port_eco3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fc_port_rev2: 32 passed; not applicable: levels, faults

The 17 figures that each of releases 1.0 to 1.3 printed equal their committed rows to the digits
printed, and each record check passed 19 of 19 items. Before the 2.0 sign-off the clock check
read core and scan skew 0.545 ns at the slow corner, the spare check passed, the stop and restart
seeds 1 to 10 missed 0 of 107 core stop checks on the 2.0 RTL and netlist, the M1 case and the
fault cases passed on the 2.0 RTL and netlist and failed on the copies without the mends, and the
idle figure was 46.364 mW against the bound of 48.832 mW, as in the sign-off above.
The 17 figures of the 2.0 sign-off also equal their committed rows, and its record check passed.
The port arrival check after it read +0.347, +0.239 and +0.166 ns against the 0.1 ns bound, the
miss that ``signoff/pending`` lists. The 2.0 wave ran from 00:15 to 02:35 (2 hours 20 minutes),
and the whole ``make -j3 signoff`` took 5 hours 45 minutes 18 seconds and exited 0.
