Run r21: ECO of release 1.1 with the released placement held
============================================================

Run r20 made the netlist difference of release 1.1 on the r19 routed database, but its
placement and repair moved 539 released cells (legalization around the added cells, and
resized or removed repair buffers), and it rerouted 2,063 nets. A release-grade ECO keeps the
released placement, so r21 holds every released cell and signs the result off under
``signoff/fc_port_eco1.toml``, whose ``[frozen]`` table now keeps placement too. The RTL and
testbench patches are those of r20, with the bench fixes below.

Change to the stage
-------------------

``eco/stage.tcl`` now sets every released cell other than fillers and macros ``FIRM`` before
the edits, so the incremental placement puts only the added cells, in the room that fillers
free. The first try also set the released cells untouchable from the start, which stopped the
stage (``ODB-0370``), because a cell that is untouchable cannot be rewired and the stage still
had to reconnect endpoints and scan chains. The second try held them only as fixed, and the
repair then removed a released buffer (the stage stopped on the destroyed object when it
released the cells again). The stage now makes released cells untouchable only around each
routing and repair step, and lifts that for its own rewiring, so the repair sizes and buffers
only added cells and nets.

==============================  ============  ============
Figure                          r20           r21
==============================  ============  ============
cells added (sign-off)          386           385
cells removed                   249           249
cells resized                   n/a           0
released cells moved            539           0
nets rerouted                   2,063         1,042
setup slack, repair's view      +0.359        +0.313
setup slack, sign-off (ns)      +0.168        +0.117
hold slack, fast (ns)           +0.090        +0.091
shift hold slack, fast (ns)     +0.088        +0.053
core skew, clock check (ns)     0.520         0.491
==============================  ============  ============

The worst setup path of r21 is released logic (``u_cfg_unit.cycle_ticks_q[3]`` to
``u_policer.phase_q[23]``, +0.117 ns, as in release 1.0), so the ECO's own paths have more
margin. The shift hold figure comes from the new crossing flag ``u_ingress_buf.cut_held_q`` on
an ``rx_clk`` leaf into ``u_ingress_buf.u_sync_cut.meta_q`` on a core leaf, which in mode
``shift`` are one clock. The stage repairs no hold, since the router's hold repair pads
released endpoints too, and the figure stays positive at every corner.

ECO targets
-----------

The bounds in the configuration come from the synthesized size of the patch, which the
netlist difference gives: 298 gates of the new cones and 21 registers, 319 cells.

* Cells added: the released layout holds 1.342 placed cells for each synthesized one
  (81,828 in the r19 DEF for 60,971 synthesized), for tie cells, the tree and repair. The
  same share on 319 cells gives at most 428. r21 added 385: the 319 of the difference, 12
  clock leaf buffers, 18 buffers on long added nets and 36 buffers of the repair for fanout,
  slew and capacitance.
* Cells moved: 0, since the stage holds every released cell.
* Nets rerouted: the difference names 656 nets (319 new, 257 released nets that gain a load
  and 80 that lose one). The incremental route also moves nets in its way, and the bound
  allows one such net for each, at most 1,312. r21 rerouted 1,042.
* Cells removed is recorded without a bound (249, the old cones).

The frozen exceptions are the 21 added registers, the leaf buffers ``eco_clkbuf_*`` and the
249 removed cells. ``scripts/eco_frozen.py`` writes them into the configuration from the
stage's report, and ``make eco`` fails if the committed list and the report differ
(``tests/cases/eco_frozen.sh`` shows both a missing and an extra name refused).

Testbench
---------

``stop_restart`` seeds 1 to 10 must pass, and a first run of all ten on the patched RTL failed
6 of them (seeds 4, 5, 6, 7, 8 and 10, and seed 1 in the sign-off's simulator), each on a
reach check of a directed sweep. The sign-off's bench check runs only seed 3, which passed.

* The configuration sweep projected edge F from a core period read off the last two edges,
  which rounding to the picosecond can put 1 ps off. Over about 134,000 cycles that put F 17
  to 18 cycles late. Periods are now averaged over the run and edges projected from the
  latest one.
* The rx stop sweep needs a ``time_clk`` edge with exactly two ``rx_clk`` edges before the
  planned cut, which about 6% of phases lack because ``time_clk`` is the slower clock. The
  stop now moves on by whole ticks, at most 40, until such an edge exists.
* Each sweep repeats a missed case a bounded number of times. No seed from 1 to 30 needed a
  retry, so the retries ran only in a copy with one planned step removed from each sweep.

``+core_lost_skew=1`` must fail the run at every core stop. With the skew added to the lower
bound, one stop per seed still passed: the policing case that the rule leaves open (row E3)
accepts 0 or 1, and the port counts 1. The skew now sets the expected count one past the top
of the accepted range, ``+max_errors=0`` lets the run go on past 25 failures, and the run ends
with ``core stop checks: J judged, M missed, K with a range``. Two exact directed stops were
added on either side of the open window: a dropped frame whose EOF came 28 cycles or more
before edge F-1 (not counted) and one whose EOF is taken after edge R-3 (counted).

======================================  ==================================  =========
Run (``make eco-stop-restart``)         Result, each of seeds 1 to 10       Verdict
======================================  ==================================  =========
patched RTL                             93 judged, 0 missed, 1 with range   pass
final ECO netlist (``6_final.v``)       93 judged, 0 missed, 1 with range   pass
patched RTL, ``+core_lost_skew=1``      93 judged, 93 missed                fails at
                                                                            every stop
======================================  ==================================  =========

The bench was also built once in the sign-off's simulator, where seeds 1 to 10 passed and the
skewed seeds 1 and 3 failed at 93 of 93 stops.

Sign-off
--------

The sign-off of the r21 layout in the working tree, with ``--record``, passed every check that
it ran: the layout, timing, logic and deck checks in one run, and the function checks (bench,
coverage, mutants, gate-level runs) in another. The clean-checkout run follows below.

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        19 of 19 items passed, 752 s
    PASS  coverage     3 of 3 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  gatesim      24 of 24 items passed, 1567 s
    pass cells_added 385 (at most 428)
    pass cells_moved 0 (at most 0)
    pass nets_rerouted 1042 (at most 1312)

A clean checkout of commit ``0200c0f``, with ``build/`` a fresh folder, then ran ``make -j2
signoff SIGNOFF_CORES=7`` in 96 minutes. It rebuilt r19 and its ECO (both final DEFs
bit-identical to the working tree's), ran the clock check, views and their checks and the stop
and restart seeds on the ECO layout, and signed off both configurations:

::

    PASS  frozen       7 of 7 items passed, 1060 s
    PASS  slack        36 of 36 items passed, 2670 s
    PASS  gatesim      24 of 24 items passed, 3094 s
    PASS  drc          3 of 3 items passed, 5153 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fc_port: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fc_port_eco1: 32 passed; not applicable: levels, faults

``signoff run signoff/fc_port_eco1.toml --release -j 12`` on that result took 43 minutes, with
the same figures (setup +0.117 ns, hold +0.053 ns, IR 0.055%, 93.9 mW, 385 cells added, none
moved, 1,042 nets rerouted):

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 357 s
    PASS  slack        36 of 36 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  gatesim      24 of 24 items passed, 1928 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fc_port_eco1: 32 passed; not applicable: levels, faults

Not checked
-----------

* The bench's retries were never used by a real seed, so a seed that exhausts them would
  fail a reach check as before.
* The 28-cycle directed stop lands between 28 and about 29.2 cycles before edge F-1, not on
  the bound, because ``rx_clk`` edges are about 1.2 core cycles apart.
* Density, fill and the stricter antenna deck were not run on the ECO layout, as for release
  1.0.
