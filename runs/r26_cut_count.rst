Run r26: release 2.0, frames cut on the receive side counted until RX_LOST shows them
=====================================================================================

The mend of fault 5 in run r25 held a frame cut by an rx stop for the core until six ``rx_clk``
edges after the rx working half left its reset (edge W), on the assumption that the first read of
space 4 lands at edge W+3 and its answer leaves by edge F-1. Reads do not land at a given
``rx_clk`` edge. With a short loss of sync during a maximum frame, one or two reads of
``RX_LOST`` kept in flight, and ``port_en`` falling 86 to 111 ``time_clk`` cycles after
``rx_los``, every answer before the stop still carried the error bit while the hold had already
ended, so the frame was counted neither in ``CORE_LOST`` nor in any answer of ``RX_LOST``.

Cause and mend
--------------

The hold rested on timing, and the band of the old rule (W at R-8 or R-7) was wider in practice.
The mend (``eco/rev2_cut_rtl.patch``, applied after ``eco/rev2_rtl.patch``) takes timing out of
the rule:

* ``rx_frame`` counts every frame that an rx stop or a reset of the working half cuts: the frame
  open in the ingress buffer, and a SOF found in the decode at the first edge of a reset. The
  count is Gray coded on the keep-alive reset, 8 bits, and is taken with every register read.
  The two kinds of cut can meet only at the first edge of a reset, so the second one steps the
  count an edge later, while no read can take it; an assertion holds both.
* ``cfg_unit`` keeps the count that the last answer of a read of ``RX_LOST`` carried once that
  answer's last beat has left on ``fab_out``, and adds to the stop count the cuts that no such
  answer has shown.
* The timed hold in ``ingress_buf`` goes, and ``CORE_LOST`` no longer depends on where the reads
  fall. The count wraps after 256 cuts with no such answer between them.

A frame whose SOF word the block took before a reset but that had not reached the ingress buffer
was counted in ``RX_LOST`` alone before, with no hold at all; the specification's rx reset rule
already counted it with the cut frame, and it is now counted the same way. SOF words taken while
the working half is in reset still count in ``RX_LOST`` alone.

Testbench
---------

The directed case ``read_cut`` (``tests/bench/rx_faults_tb.sv``) was written from the fault
report and the specification, apart from the RTL. It runs 52 stops: ``port_en`` 86 to 111
``time_clk`` cycles after ``rx_los`` rose, ``rx_los`` high 8 to 12 cycles, ``port_en`` low 10 to
30 cycles, with one and with two single reads of ``RX_LOST`` in flight. Each stop must show the
cut frame exactly once: in the last error-free answer before ``fab_ready`` fell, in ``CORE_LOST``
less the open reads that it counts, or in ``RX_LOST`` after the restart.

=====================================  ======================  ======================
Copy                                   seed 1                  seeds 2 and 3
=====================================  ======================  ======================
2.0 with the timed hold (run r25)      14 of 52 counted        10 and 14 of 52
                                       nowhere, none twice     counted nowhere
2.0 with the mend                      0 of 52                 0 of 52
=====================================  ======================  ======================

The first failing line on the copy with the timed hold::

    port_en 93 after rx_los, rx_los 12, port_en low 16, 1 in flight: frame counted nowhere,
    RX_LOST before F shows 0, CORE_LOST +1 (1 of it reads), RX_LOST 0 after the restart

``make test-rev2-faults`` now also runs ``read_cut`` on the copy without the new patch and
requires it to fail there. The other five fault cases and ``late_cut`` pass on the mended RTL and
routed netlist, and the sign-off testbench, whose stop runs read no ``RX_LOST`` between a cut and
the stop, needed no change to its model: every bench run passed on the mended RTL, and the stop
and restart seeds 1 to 10 passed on the RTL and netlist with 0 of 107 core stop checks missed.

Weaknesses of ``read_cut``: each ``port_en`` delay meets one phase of the clocks for each seed,
the rx restart edge W is not visible at the ports and is not measured, the rule for which open
reads count in ``CORE_LOST`` comes from ``late_cut``, and a stopped ``rx_clk``, other traffic, more
than two reads in flight and the wrap of the count are not exercised.

Layout
------

In the RTL the mend adds 67 registers and removes 6, and the placement moves. Four layouts were
built from synthesis of the mended copy; each failure was read at its cause and mended in the
flow variant, and every mend stays in the next layout.

1. The first layout failed two sign-off items that run r25 had passed. ``scan_in[5]`` met a
   flop's scan input with no buffer, because the setup repair of the placement stage had taken
   its port buffer out again. The variant's pre-tree script now puts a buffer back on any data
   input that lacks one and keeps it from later repairs. And 152 register clock pins of the time
   domain saw up to 188 ps of slew at the typical corner (limit 150 ps), since the legalizer kept
   the leaf inverters of the time tree out of the time window.
2. The second layout, with the port buffer back, still had the time tree's slew (194 ps), with
   90 leaf inverters standing up to 340 um from their registers, and a
   buf_1 that the routed repair had added drove a 2.1 mm net at 315 fF against 300 fF. The repair
   prices most nets quickly and had held that one under its 15% margin, while an exact extraction
   gives 280 fF. A post-tree script (``eco/rev2_post_cts.tcl``) now moves every tree cell whose
   loads all stand in one region into that region, at the centre of its loads, from the leaves up
   (171 cells), before the stock tree repair, and a last routed round checks load and slew on
   exactly extracted wires (``tools/rev2_route_repair.tcl``).
3. The third layout passed the sign-off's slack, clocks, electrical and crossings checks, but the
   project's clock check read a scan skew of 0.655 ns in shift at the slow corner. The placer now
   puts the tx root mux clear of FB3, so the scan trunk reaches it direct rather than through the
   west channel, and the tx sinks started at 1.815 ns against the core's latest 2.471 ns. The tx
   branch now gets two hold-back buffers, as the time branch has.
4. The fourth layout passes those checks and the clock check, and is the one signed off.

=========================================  ========  ========  ========  ========  ========
Figure, slow corner unless given           r25       layout 1  layout 2  layout 3  layout 4
=========================================  ========  ========  ========  ========  ========
setup slack (ns)                           +0.339    +0.350    +0.083    +0.158    +0.187
hold slack, fast (ns)                      +0.105    +0.096    +0.078    +0.098    +0.084
shift hold slack, fast (ns)                +0.077    +0.100    n/a       n/a       +0.115
typical clock pin slew, worst (ps)         131.0     187.7     193.8     132.8     128.6
ports without a buffer                     0         1         0         0         0
worst load over its limit (fF)             none      none      315.5     none      none
core skew, clock check (ns)                0.511     n/a       n/a       0.531     0.538
scan skew, clock check (ns)                0.511     n/a       n/a       0.655     0.538
port arrival, slow (ns)                    2.241     2.196     n/a       2.197     2.193
port arrival, typical (ns)                 1.434     1.408     n/a       1.407     1.405
port arrival, fast (ns)                    0.971     0.952     n/a       0.949     0.950
=========================================  ========  ========  ========  ========  ========

The figures of layouts 1 to 3 come from ``signoff run --only slack,clocks,electrical,crossings``
and, for layout 3, the project's clock check; n/a marks a figure that was not read. The port
arrival of layout 4 is 0.403, 0.262 and 0.169 ns later than release 1.3's, against run r25's
0.452, 0.291 and 0.190 ns, and stays listed in ``signoff/pending``.

Sign-off
--------

In the working tree at commit ``aa1935d``, ``make signoff SIGNOFF_CORES=10
REV2_SIGNOFF_FLAGS=--record`` ran in 1 hour 58 minutes, the release 1.0 layout included, with a
CI run on a clean clone of the same commit beside it for the first 30 minutes (``CI PASS`` in
29 minutes 44 seconds). Every check ahead of the sign-off passed: the clock check (core and scan
skew 0.538 ns), the views and their checks, the stop and restart seeds 1 to 10 on the 2.0 RTL and
netlist (0 of 107 core stop checks missed, the skewed count 107 of 107 missed), the M1 case, the
seven fault cases on the RTL and the netlist and their failing runs without the mends, and the
idle figure (46.58 mW against 48.83 mW). The lines of the sign-off:

::

    PASS  bench        19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          4 of 4 items passed, 6631 s
    SIGNOFF PASS fc_port_rev2: 31 passed; not applicable: levels, faults, record
    FAIL: core_clk port arrival slow_1p08V_125C: 2.193 ns against 1.789 ns, +0.403 ns (bound 0.1 ns)
    port arrival: open, as signoff/pending lists it

=================================  ============  ============
Figure                             r25           r26
=================================  ============  ============
setup slack, slow (ns)             +0.339        +0.187
hold slack, fast (ns)              +0.105        +0.084
shift hold slack (ns)              +0.077        +0.115
core and scan skew, check (ns)     0.511         0.538
typical clock pin slew (ps)        131.0         128.6
port arrival, slow (ns)            2.241         2.193
workload power (mW)                64.20         64.90
idle power (mW)                    45.87         46.58
static IR drop (%)                 0.059         0.030
cells synthesized                  48,498        48,742
local clock gates                  919           908
mutants caught                     27 of 30      27 of 30
line / branch coverage (%)         96.6 / 94.0   96.7 / 94.0
=================================  ============  ============

``signoff run signoff/fc_port_rev2.toml --release`` on that result ended ``SIGNOFF PASS
fc_port_rev2: 32 passed; not applicable: levels, faults`` in 1 hour 20 minutes, with a CI run on a
clean clone of commit ``d6f0ca9`` beside it (``CI PASS`` in 31 minutes 36 seconds). Its record
check found the figures equal to the rows just written. It left the kit's extra rules out, as it
does for a release of over 10,000 cells; they passed in the run before.

The surviving mutants are those of run r25 (4, 5 and 14). Mutant 14 is now printed with the
clock net named after a synchronizer of the new count, ``u_cfg_unit.g_cut[0].u_sync_cut.clk``,
inverted at an SRAM clock pin; the change is the same.

What stays open or unchecked:

* The port arrival is still over the 0.1 ns bound, 0.403, 0.262 and 0.169 ns late, and stays in
  ``signoff/pending``. No attempt was made on it in this run beyond keeping it below run r25's.
* Setup slack fell from +0.339 to +0.187 ns and the workload power rose by 0.7 mW; both meet
  their targets, and neither was worked on.
* The README's clock gate count of run r25 was 900; the layout log of that run reads 919, which
  the table now gives.
