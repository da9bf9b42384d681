Run r22: spare cells of release 1.2
===================================

Release 1.1 (run r21) had no spare cells, so a fix found after the base layers are made would
need a new base. Run r22 places 31 clusters of spare cells into the free sites of the r21 routed
database, with every released cell held, and signs the result off under
``signoff/fc_port_eco2.toml`` with the kit's extra rules and its antenna deck. The RTL, testbench
and patches are those of release 1.1. The plan is in the floorplan notes, section Spare cells.

The spare stage
---------------

``eco/spare.tcl`` reads the plan from ``eco/spares.txt``. It finds each register's clock domain
from its root clock mux, chooses each cluster's place, and reads the free sites from the fill
cells, all before the router's incremental session takes the fill out. Each group of a cluster
goes into the nearest free run that is long enough, already legal and fixed, with its tie-low
cell at the west end. Every released cell is fixed, and untouchable while the 186 tie nets are
routed. The stage then fills the rows again and stops if a released cell moved. It takes 11 s,
and the finish and GDS another 45 s.

The first version of the plan (two flops a cluster, 33 clusters, core clusters on a 6 x 4 grid,
straight-line reach) was given to a fresh review with only the requirements and the
specification. Its findings are rows C1 to C8 of the design review. The plan that r22 signs off
answers them with three flops a cluster, three rx clusters beside ``rx_frame``, core clusters on
the centre lines of the logic bands, reach measured round the macros, and a budget of the
planned change. The review's report ended in the middle of its eighth finding, which is recorded
as far as it went.

Targets
-------

* Cells added: the plan places 31 clusters of 24 cells, so at most 744. r22 added 744.
* Cells moved and removed: 0, since the stage holds every released cell. Both were 0.
* Nets rerouted: 186 tie nets, and one released net moved aside for each, at most 372. r22
  rerouted 362. No antenna fix was needed, so none adds to the bound.
* The frozen exceptions are each cluster's three flops and its clock gate (``spare_*_c00``,
  ``c02``, ``c06`` and ``c08``), which the check prints as added registers and clock sinks
  (124 clock tree changes and 93 logic changes). The check reports no change for the other
  cells of a cluster.

Results
-------

Figures from the sign-off of the working tree (``build/signoff_spare``), against the clean
checkout's sign-off of release 1.1 in run r21:

================================  ============  ============
Figure                            r21 (1.1)     r22 (1.2)
================================  ============  ============
setup slack, slow (ns)            +0.117        +0.117
hold slack, slow / typ / fast     +0.345 /      +0.345 /
(ns)                              +0.177 /      +0.177 /
                                  +0.091        +0.091
shift hold slack (ns)             +0.053        +0.053
core skew, clock check (ns)       0.491         0.491
static IR drop (%)                0.055         0.055
power (mW)                        93.88         93.88
leakage (mW)                      0.0206        0.0207
wire length (m)                   5.9708        5.9742
vias                              636,304       638,965
placed cells                      81,950        82,694
cells added / removed / moved     385 / 249 /   744 / 0 / 0
                                  0
nets rerouted                     1,042         362
coverage, lines / branches (%)    97.0 / 94.6   97.0 / 94.6
mutants caught (%)                93.3          93.3
DRC rules run                     862           862, and the
                                                kit's antenna
                                                deck (31)
================================  ============  ============

Setup and hold move by 0.03 ps or less, and the clock tree's insertion by 1 ps or less, because
no released cell moved and the spares load no released net. The spare check on the final DEF
(``make spare-check``) reads:

::

    reach to a cluster: 570 um (u_fabric_out.data_q\[54\]$_DFFE_PP0P_), limit 620 um
    standard cells: 77255, registers: 11675
    reach to a spare flop of core: 595 um (rebuffer8341, 63400 cells), limit 620 um
    reach to a spare flop of rx: 465 um (rebuffer17529, 5602 cells), limit 500 um
    reach to a spare flop of time: 310 um (fanout22184, 4715 cells), limit 360 um
    reach to a spare flop of tx: 520 um (rebuffer17964, 3538 cells), limit 560 um
    clusters: 31, cells: 744 (18 spares and 6 tie cells each)
    spare check: PASS

The DRC lines of the sign-off, from ``build/signoff_spare/drc``:

::

    own/antenna   31 rules ran                     (the kit's rule_decks/antenna.drc, 0 markers)
    deck          ran 862 KLayout rules             (main and extra rules)
    extra0 to extra5: Number of DRC errors for maximum rule set: 0
    gds/wires     0 shapes of the database are missing from the GDS
    gds/cells     0 cells differ between the GDS and the database

The kit's antenna deck took 24 minutes on one core, and the extra rules about 70. The sign-off's
non-release runs of release 1.1 already ran the extra rules (862 rules, against 590 in its
release run), and passed. The kit's antenna deck, run by hand on the r21 GDS, found no marker
either.

The stop and restart seeds 1 to 10 pass on the 1.2 netlist (``make spare-stop-restart``), with
0 of 93 core stop checks missed in each. The routed 1.2 netlist is proved equal to the patched
RTL, every scan chain flushes on it (the chains keep their 1.1 lengths), and the LVS of the
spares passes.

Clean checkout
--------------

A clean checkout of commit ``ee6764e``, with a fresh build folder, ran ``make spare`` (5 minutes,
final DEF bit-identical to the working tree's) and then ``make -j3 signoff SIGNOFF_CORES=5
SPARE_SIGNOFF_FLAGS=--record``:

::

    SIGNOFF PASS fc_port: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fc_port_eco1: 32 passed; not applicable: levels, faults
    make: *** [eco/spare.mk:145: signoff-spare] Killed

The kernel's out-of-memory killer ended the ``fc_port_eco2`` sign-off (8.7 GB) about 40 minutes
in, with the three sign-offs side by side on 47 GB. ``make signoff-spare SIGNOFF_CORES=6
SPARE_SIGNOFF_FLAGS=--record`` in the same checkout, beside the end of the 1.1 run, then took
71 minutes:

::

    PASS  frozen       8 of 8 items passed, 967 s
    PASS  drc          4 of 4 items passed, 4044 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fc_port_eco2: 31 passed; not applicable: levels, faults, record

Its figures equal the working run's. ``signoff run signoff/fc_port_eco2.toml --release`` on that
result took 52 minutes:

::

    PASS  drc          4 of 4 items passed, 2500 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fc_port_eco2: 32 passed; not applicable: levels, faults

Its DRC ran 590 rules and the kit's antenna deck (31 rules, no marker). The sign-off command
leaves the extra rules out of a release of over 10,000 cells even with ``extra_rules = true``,
which only decides the other runs. The full set of 862 rules ran in the sign-off before it, in
the same checkout, and in the working tree's, with no marker. Every figure of the release run
equals the recorded one.

Metal-only trial
----------------

``eco/spare_trial.tcl`` on a copy of the 1.2 database joined the input of the weak buffer of the
first cluster of each clock region to the output net of the nearest register of that domain:

::

    spare_core_0_c04/A: from spare_core_0_tie_1_net to u_ingress_buf.capture_data_q\[9\] (60.06 um)
    spare_rx_0_c04/A: from spare_rx_0_tie_1_net to u_rx_frame._0058_ (9.78 um)
    spare_tx_0_c04/A: from spare_tx_0_tie_1_net to _0330_ (26.82 um)
    spare_time_0_c04/A: from spare_time_0_tie_1_net to u_time_base.lead_q\[2\] (4.02 um)
    cells changed: 0 of 209685

``signoff run signoff/fc_port_eco2_trial.toml --only frozen,routing,drc`` then passed:
``base_layers``, ports, pins and outline with 0 changes and 8 nets rerouted (the four tie nets
and the four joined nets), routing with 0 violations and 0 opens, and DRC with 862 rules and no
marker (``SIGNOFF PARTIAL``, as ``--only`` gives).

Not run
-------

* The trial clocks no spare flop and checks no timing, so the skew and hold of a fix that uses
  one are not shown. The whole planned change was not tried.
* The stricter copy of the kit's antenna deck was started on the 1.2 GDS and stopped after about
  10 minutes, with memory short beside two sign-off runs. It has no result.
* Fill and density, which stay with the chip.
* The integration notes' pin, timing and power tables were not written again from 1.2; they are
  those of run r19, and the notes' Release 1.1 and 1.2 sections give the differences.
