Run r24: release 2.0, clock gating from synthesis
=================================================

Release 1.3 takes 94.0 mW on the sign-off's workload at the typical corner, and every register is
clocked on every edge, since the block has root clock gates only. Release 2.0 is the next
tape-out of the block: the function of release 1.3, with the changes of releases 1.1 and 1.3 in
synthesized logic, built again from synthesis of its own copy with clock gates that synthesis
infers, and a drop-in for the chip. Its power goal is at most 80 mW on the same workload, corner
and activity rules, and its idle figure at most 60% of release 1.3's.

Measurement of release 1.3
--------------------------

``scripts/power_breakdown.py`` splits the power table of the release 1.3 sign-off (run r23) by
kind, domain and unit, and bins the registers by how often their output changes in the workload
(toggles of Q over the domain's clock). The idle figure comes from the sign-off's own power
analysis on the project's idle testbench (``tests/bench/idle_tb.sv``: link up, idle words both
ways, no frames, configuration done), over the 24 us window that the bench prints
(``signoff/fc_port_eco3_idle.toml``, ``make rev2-idle``).

===================  ===========  ===========
Kind                 Workload mW  Idle mW
===================  ===========  ===========
registers            56.86        60.81
clock tree, core     14.73        14.74
clock tree, rx       1.71         1.71
clock tree, tx       1.01         1.02
clock tree, time     1.54         1.54
root clock gates     0.01         0.01
SRAMs                14.68        0.90
other logic          3.42         0.67
total                93.96        81.39
===================  ===========  ===========

The registers are 81.6% core (46.4 mW), 7.8% rx, 4.4% tx and 6.1% time. On the workload, 9,605 of
the 11,685 registers load a new value in under 1% of cycles (46.2 mW), 4,397 of them never; in
idle 11,588 do. The units with most rarely loaded registers are ``u_fabric_in`` (2,454 of 2,689,
11.1 mW), ``u_buf_mgr`` (1,206 of 1,637), ``u_cfg_unit`` (1,118 of 1,124), ``u_sched_walk`` (945
of 992), ``u_ingress_buf`` (799 of 1,168) and the 20 queues (520 of 520). A held register costs
about 5.2 uW of clock pin power, so the figure rests almost wholly on the clock pins of held
registers and on the tree that drives them.

Plan
----

The plan is the specification's Clock gating section and the floorplan notes' Gated branches.

* Bank. A gate costs its own clock pin on every edge, 2.2 uW at rest (measured on the idle run of
  attempt 3 below: 2.50 mW for 1,147 gates), against 5.2 uW for each held register that it
  stops. A bank of 4 pays back while it is open under 80% of the time, so synthesis takes 4 bits
  as the least, and 8, the kit's fanout limit, as the most, so that a gate can drive its bank as
  a leaf.
* Saving. Gating the enabled core banks takes about 7,000 of the 9,375 core registers. At 5.2 uW
  less each and 2.2 uW for each of about 1,000 gates, the registers fall by about 34 mW on the
  workload and 36 mW in idle, which puts the workload near 60 mW and idle near 45 mW with the
  tree unchanged.
* No RTL enable is added. The registers without an enable are pipeline and data registers that
  change on most edges in the workload, or stand in the ungated domains, so the 2.0 copy has no
  patch of its own.

A fresh review of the plan gave rows G1 to G4 of the design review, on the layout of attempt 3.

Synthesis
---------

With ``set_clock_gating`` at the top of the design, synthesis infers no gate (SEQ-011: no enable
can be taken), and with the root muxes read as wires it gated only the 73 bits whose enable is a
port. Synthesized alone, with its clock and reset as ports, ``cfg_unit`` gets 184 gates for 838
bits. Small cases showed two causes: the untimed ``test_mode`` ORed into every asynchronous reset
(``reset_sync``, ``rst_ctrl``), and a register reset whose own reset comes from a register of
another clock, as the core reset tree stages have (``tools/README.rst``). Each gated unit is
therefore synthesized alone by ``tools/rev2_unit_synth.tcl`` with ``constraints/fc_port_unit.sdc``,
and the top then reads the units' gated netlists with its own RTL (``tools/rev2_synth.tcl``).

The routed netlist is proved equal to the RTL in two steps, since a flat proof of the gated
netlist against the RTL was left undecided (1,254 registers without a partner). Each unit's
gated netlist is proved against its RTL with the unit's synthesis stages as hints, in a second
or two each, and the routed netlist against the top RTL with the units' gated netlists, where the
gates stand on both sides. ``tests/cases/unit_equiv.sh`` shows the unit proof refusing a gate
whose enable is tied high.

Attempts
--------

Each attempt was judged by the clock check on the routed layout (``make rev2-clock-check``), by
the sign-off's timing and clock checks where it came that far, and by the spare check. Skew is
the clock check's at the slow corner, in ns, and scan skew that of every sink in ``shift``; a
figure in parentheses is the tree builder's own, where the attempt stopped at the tree. Gates
counts the local gates.

===  =======================================================  =====  =========  =========  ===================================================
No.  Change                                                   Gates  Core skew  Scan skew  Outcome
===  =======================================================  =====  =========  =========  ===================================================
1    units apart, gates of 4 bits or more, all domains        1,825  0.451      1.018      time skew 0.684 ns, scan insertion 2.891 ns
2    1, and the tree holds the slew at every sink             1,825  (0.45)                time skew 0.81 ns at the tree, dropped
3    gates of 4 to 8 bits                                     1,222  0.826      1.092      53.8 mW workload, 33.3 mW idle; reviewed (G1 to G4)
4    3, the tree built on the root nets alone                 1,145  (0.37)                1.9 ns of slew behind gates, stopped at the tree
5    3, G1 and G3 registers ungated, gates among their flops  1,145  0.540      0.691      time skew 0.607 ns, typical clock pin slew 0.188 ns
6    5, tree blind to the time behind gates                   1,145  (2.21)                stopped at the tree
7    5, tree skew bound 0.5 ns                                1,145  0.810      1.077      worse in core
8    5, rx and time ungated                                   1,009  0.569      1.299      tx insertion 2.98 ns in shift
9    8, tx ungated, scan trunk balanced again                 1,009  0.403      0.534      pins from the pin placer, not those of 1.0
10   9, with the pins of release 1.0                          1,009  0.670      0.693      two inverters behind some gates
11   10, tree of buffers alone                                1,009  0.718      0.963      rx and tx trees 0.2 ns slower
12   10, ingress read FIFO and schedule slots ungated         912    0.546      0.718      rx early in shift, tx spare reach 650 um
13   12, two buffers ahead of the rx mux, fourth tx cluster   912    0.590      0.590      signed off
===  =======================================================  =====  =========  =========  ===================================================

The review of attempt 3 found the faults of rows G1 to G4, and attempts 5 to 13 answer them:
the registers that take held data from another domain keep their multiplexer (G1), each gate
is moved to the centre of its bank before the tree (G2), the crossbar port registers stay
ungated (G3), and the spare plan of release 2.0 places the rx and tx clusters for the new
layout (G4). Attempts 5 to 8 showed that the time tree's gated banks came 0.6 to 0.7 ns after
its ungated flops, where the time registers crowd the north-west corner, and that gated rx and
tx trees put the scan sinks of those domains over 2.7 ns in ``shift``, so those domains stay
ungated. They hold 18% of the register power. Attempt 11 put the tree of buffers alone, since two
inverters behind a gate had made its bank 0.2 ns later, but slowed the rx and tx trees by the
same, and was dropped. In attempt 12 the longest branches were those of gated banks spread by the
placer over up to 1.6 mm (the ingress read FIFO and the schedule slots), so those registers
keep their multiplexer too.


Port clock arrival
------------------

The chip's crossbar budgets rest on the block's mean core clock arrival at its port registers,
which release 2.0 was to keep within 0.1 ns of release 1.3's. It stays late at the slow and
typical corners:

=======  =========  =========  ==========
Corner   r23 (1.3)  r24 (2.0)  Difference
=======  =========  =========  ==========
slow     1.789      1.973      +0.184
typical  1.143      1.278      +0.134
fast     0.781      0.872      +0.091
=======  =========  =========  ==========

The kit has one clock gate cell, ``sg13g2_slgcp_1``, whose drive is too weak for the tree's slew
aim at a bank of 8 flops, so the tree builder puts a buffer behind nearly every gate (1,000 of
1,009 in attempt 9), and a gated bank sits one level deeper than an ungated leaf. The tree then
balances every other core sink to that depth, the port registers among them, although they stay
ungated. Three attempts moved the figure, as read at the slow corner in sessions of the flow on
each final layout against release 1.3's in the same way: the port registers kept ungated and the
gates moved among their flops (attempt 5, +0.34 ns), the rx, tx and time domains left ungated
(attempt 9, +0.30 ns), and the spread banks ungated (attempt 13, +0.18 ns). Building the
tree on the root nets alone, so that no buffer stands behind a gate (attempt 4), left 1.9 ns of
slew behind the gates and was stopped. The best
figure, that of attempt 13, stands in ``signoff/pending`` (``port_arrival``), and the integration
notes, Release 2.0, say what the chip must do with it.

Results
-------

=============================  ============  ============  ============  ============
Power (mW, typical corner)     1.3 workload  2.0 workload  1.3 idle      2.0 idle
=============================  ============  ============  ============  ============
registers                      56.86         29.72         60.81         28.17
clock tree, core               14.73         10.47         14.74         10.36
clock tree, rx, tx, time       4.25          4.09          4.26          4.10
clock gates                    0.01          2.10          0.01          1.98
SRAMs                          14.68         14.69         0.90          0.90
other logic                    3.42          3.21          0.67          0.54
total                          93.96         64.27         81.39         46.05
=============================  ============  ============  ============  ============

The workload power is 31.6% under release 1.3's (goal at most 80 mW), and the idle figure 56.6%
of release 1.3's (goal at most 60%, 48.83 mW). The gates hold 6,488 of the 9,375 core register
bits in 912 banks. The saving is 4 mW short of the plan's on the workload and 1 mW in idle,
because the core tree grew by the buffers behind the gates and the rx, tx and time domains stayed
ungated.

=============================  =========  =========
Figure                         r23 (1.3)  r24 (2.0)
=============================  =========  =========
setup slack, slow (ns)         +0.093     +0.212
hold slack, slow / typ / fast  +0.345 /   +0.336 /
(ns)                           +0.177 /   +0.187 /
                               +0.091     +0.084
shift hold slack (ns)          +0.053     +0.069
core insertion, slow (ns)      1.96       2.18
worst skew, clock check (ns)   0.493      0.590
typical clock pin slew (ps)    n/a        148.9
static IR drop, VDD (%)        0.055      0.044
cells synthesized              61,042     48,490
placed cells (sign-off)        82,694     71,821
=============================  =========  =========

Lines of the working-tree sign-off (``make signoff``, run r24)::

    PASS  frozen       4 of 4 items passed, 369 s
    PASS  equiv        6 of 6 items passed, 1479 s
    PASS  crossings    21 of 21 items passed, 1783 s
    PASS  lvs          12 of 12 items passed, 2070 s
    PASS  slack        36 of 36 items passed, 3302 s
    PASS  power        6 of 6 items passed, 4798 s
    PASS  clocks       19 of 19 items passed, 4890 s
    PASS  drc          4 of 4 items passed, 5813 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fc_port_rev2: run once with --record, and commit it
    SIGNOFF FAIL fc_port_rev2 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The stricter copy of the kit's antenna deck (``make rev2-strict-antenna``) ran alone on the 2.0 GDS
in 20 minutes 41 seconds with about 4.1 GB and found no marker.

Function checks of the 2.0 copy: bench 19 of 19, coverage 97.1% of lines and 94.7% of branches,
mutants 93.3% (100.0% in control), with survivors 4 and 14 as in every release before. The stop and
restart seeds 1 to 10 pass on the 2.0 RTL and netlist with 0 of 107 core stop checks missed, and
the skewed count misses 107 of 107 in each. The M1 case passes on the 1.3 and 2.0 RTL and
netlists (four cases) and fails in all four with the skewed count. The scan flush passes through
every chain of the routed 2.0 netlist (13,539 scan cycles), and the four-state runs of the copy
pass. Every unit proof and the top proof are equivalent.

Not checked
-----------

* No simulation with delays shows the gates' latch behaviour at a stop and restart; the zero-delay
  gate-level runs of the sign-off and the stop and restart seeds on the netlist cover their
  function, and the four-state runs are on the RTL, which has no gate.
* The port arrival stays 0.184 and 0.134 ns late at the slow and typical corners (above).
* The starting utilization of the kept outline is 60.7%, not 62% (``signoff/pending``).
* The core skew (0.590 ns) and the typical clock pin slew (148.9 ps) are close to their limits,
  and placement runs of other settings moved the core skew by up to 0.3 ns; a change of netlist
  or placement must rerun the clock check.
* The figures were recorded by a run of the figure-making checks with ``--record`` after the
  whole run; a ``--release`` run that would judge them was stopped unfinished, so no run has ended
  ``SIGNOFF PASS fc_port_rev2``. A clean checkout of commit ``71d10d7`` passed the same 31 checks
  (record failed, no rows then) with every figure equal and bit-identical final DEFs of releases
  1.0, 1.3 and 2.0. No clean checkout has run ``make signoff-all`` in one run.
* The rx, tx and time domains are not gated; the idle figure meets its bound by 2.8 mW.
