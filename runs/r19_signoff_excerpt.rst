Sign-off report of r19, excerpt
===============================

Verdict of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``fd10ef3``, which built the r19 layout from synthesis (the DEF equals the one of the working
run), ran the clock check, built and checked the views, checked the GDS for TopMetal2 and then
ran the whole sign-off (62 minutes in all, 55 of them in DRC). The record check writes
``runs/signoff.csv`` in such a run and compares nothing.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  placement    3 of 3 items passed, 231 s
   PASS  bench        19 of 19 items passed, 233 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  crossings    18 of 18 items passed, 265 s
   PASS  antenna      1 of 1 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  parasitics   3 of 3 items passed, 700 s
   PASS  electrical   19 of 19 items passed, 701 s
   PASS  corners      12 of 12 items passed, 710 s
   PASS  slack        36 of 36 items passed, 710 s
   PASS  macros       15 of 15 items passed, 791 s
   PASS  power        6 of 6 items passed, 847 s
   PASS  clocks       19 of 19 items passed, 974 s
   PASS  constrained  19 of 19 items passed, 974 s
   PASS  exceptions   3 of 3 items passed, 974 s
   PASS  sdc          24 of 24 items passed, 975 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  routing      6 of 6 items passed, 1042 s
   PASS  gatesim      24 of 24 items passed, 1114 s
   PASS  lvs          12 of 12 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  rtl          7 of 7 items passed, 1807 s
   PASS  drc          3 of 3 items passed, 3308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fc_port: 30 passed; not applicable: frozen, levels, faults, record

Figures of the run (``build/signoff/report.json``):

=============================  ====================  =============================  ============
Figure                         Value                 Figure                         Value
=============================  ====================  =============================  ============
setup slack (func, slow)       +0.117 ns             die area                       5.2173 mm2
hold slack (func, fast)        +0.092 ns             core utilization (placed)      65.3%
hold slack (shift, fast)       +0.103 ns             placed cells                   81,814
clock skew (scan_clk, shift)   0.423 ns              power (workload, typical)      93.7 mW
port skew                      0.282 ns              static IR drop                 0.048%
clock slew                     129 ps                line / branch coverage         96.9 / 94.5%
DRC violations                 0                     mutants caught                 93.3%
=============================  ====================  =============================  ============
