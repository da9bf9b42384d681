Sign-off report of r18, excerpt
===============================

Verdict of ``signoff run signoff/fc_port.toml -j 8 --record`` on the r18 layout (routed,
streamed, RTL frozen). Every check passed; record failed only on its own pending row, which
was removed after the run wrote ``runs/signoff.csv``. The whole run without ``--record`` on
the same files that followed ends as below.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  bench        19 of 19 items passed, 63 s
   PASS  placement    3 of 3 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  crossings    18 of 18 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  constrained  19 of 19 items passed, 395 s
   PASS  clocks       19 of 19 items passed, 395 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  sdc          24 of 24 items passed, 397 s
   PASS  macros       15 of 15 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 513 s
   PASS  power        6 of 6 items passed, 517 s
   PASS  routing      6 of 6 items passed, 720 s
   PASS  ir           2 of 2 items passed, 734 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  lvs          12 of 12 items passed, 1209 s
   PASS  rtl          7 of 7 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 4318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded run:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  bench        19 of 19 items passed, 127 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  corners      12 of 12 items passed, 231 s
   PASS  crossings    18 of 18 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  macros       15 of 15 items passed, 299 s
   PASS  constrained  19 of 19 items passed, 433 s
   PASS  clocks       19 of 19 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 434 s
   PASS  sdc          24 of 24 items passed, 435 s
   PASS  power        6 of 6 items passed, 585 s
   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  routing      6 of 6 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  lvs          12 of 12 items passed, 1309 s
   PASS  rtl          7 of 7 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 4625 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fc_port (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Figures
-------

===========================================  ===================
Figure                                       Value
===========================================  ===================
setup, func, slow / typical / fast           +0.083 / +1.368 / +1.782 ns
hold, func, slow / typical / fast            +0.348 / +0.203 / +0.077 ns
setup, shift, slow                           +25.37 ns
hold, shift, slow / typical / fast           +0.382 / +0.229 / +0.106 ns
port skew, shift, slow (limit 1.2 ns)        0.532 ns
clock slew at register pins, typical         143.7 ps (limit 150)
power, workload, typical                     94.38 mW
static IR drop, VDD / VSS                    0.045% / 0.046% (limit 2.5%)
cells: synthesized / placed and routed       60,957 / 82,593
line / branch coverage                       96.9% / 94.5%
LVS                                          310,812 instances, 78,952 nets, 380 ports
===========================================  ===================

Report lines
------------

::

   pass setup/func/slow_1p08V_125C 0.082764 ns (at least 0)
   pass hold/func/fast_1p32V_m40C 0.07698 ns (at least 0)
   pass port_skew/shift/slow_1p08V_125C/scan_clk 0.53169 ns (at most 1.2), u_tx_frame.read_data_q[13]$_DFF_PP0_/CLK at 2.514, mean 1.982; 0 of 364 port registers over
   pass drop/VDD 0.045 % (at most 2.5), 0.54 mV at clkbuf_leaf_14__3330_ (90.698, 1905.57)
   pass top/fc_port compared 310812 instances, 78952 nets and 380 ports
   pass deck ran 862 KLayout rules; markers in build/signoff_final/drc

Not checked
-----------

* DRC treats the kit's SRAMs as black boxes and did not check density; no metal fill is
  drawn.
* The stricter antenna deck of the kit (a driver joined only on a higher metal not counted)
  was not run; the sign-off antenna check and the flow's check_antennas pass.
* IR drop is static, from the workload's activity without cell delays (no glitch power),
  with ideal supplies on the 120 TopMetal1 pin shapes of each rail.
