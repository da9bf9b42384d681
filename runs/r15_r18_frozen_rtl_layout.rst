Runs r15 to r18: layout of the frozen RTL
=========================================

Run r15 took the RTL of the stop and link-credit fixes (60,971 cells after synthesis, 510
more than before) through the flow of r14. Runs r16 to r18 each fixed one cause found in
the run before. All are full-size, 4 threads, from synthesis or from the stage that changed.

Causes and fixes
----------------

* r15: the ingress read path missed setup by 0.052 ns after the tree, and the route gate
  stopped the run. Placement had put ``u_ingress_buf.capture_data_q[108]`` 900 um from its
  SRAM pin, towards its fanout, so the 6.998 ns clock to output of ``ING0`` was followed by
  two inverters across the wire. Two trials that left placement alone changed nothing: the
  tree builder's own useful skew (``-useful_skew 0.15``) kept the tree balanced, and a round of
  skew repair on the built tree was undone by the tool for lack of gain. Fix: every register
  that a macro output drives through buffers stands in a strip just outside that macro's halo
  on its pin side (``flow/macro_place.tcl``, 14 strips).
* r16: core +0.129 ns after the tree. The tree builder had copied the tx root mux, and the
  copy's scan clock input stayed open; the routed netlist failed equivalence on that pin and
  the shift constraints found the tx domain unclocked. Fix: no copies of clock gates or muxes
  in the tree builder, and the trunk script stops on a second mux of one domain.
* r17: every CI flow check and the equivalence proof pass; the flow read setup +0.120 ns.
  The whole sign-off run on it (stopped during DRC, once everything else had reported) failed
  one setup path by 0.153 ns, ``u_policer.decision_valid_q`` to
  ``u_cfg_unit.g_counter[4].count_q[28]``, because sign-off times the slow corner with 12% more
  wire capacitance than the flow's rules. LVS, IR drop, routing, antennas, clocks, constraints
  and the other layout checks passed; the rtl check failed only on its stale pending row. The
  testbench was changed while that run went on, so its bench, gate-level, coverage and mutant
  results are not counted.
* r18: the routed repair aims at 0.3 ns of setup. The flow then reads +0.188 ns, and sign-off's
  slack and electrical checks pass (setup +0.083, hold +0.077 ns).

Results
-------

===============================================  ===========  ===========  ===========
Figure                                           r15          r17          r18
===============================================  ===========  ===========  ===========
core setup after the tree (flow)                 -0.052 ns    +0.129 ns    +0.129 ns
setup, func, slow, routed (CI check)             not routed   +0.120 ns    +0.188 ns
hold, func, fast, routed (CI check)              not routed   +0.127 ns    +0.127 ns
hold, shift, fast, routed (CI check)             not routed   +0.133 ns    +0.133 ns
setup, func, slow (sign-off)                     not run      -0.153 ns    +0.083 ns
hold, worst corner (sign-off)                    not run      not read     +0.077 ns
===============================================  ===========  ===========  ===========

Not checked here
----------------

Run r17's DRC was not finished; DRC of r18 comes from the whole sign-off run that follows.
