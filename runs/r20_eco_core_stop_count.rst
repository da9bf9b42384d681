Run r20: functional ECO of release 1.1
======================================

Release 1.1 counts every frame lost at a core stop (Interface and register specification,
Core stop count). The RTL change is ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``. Both are applied to a copy under ``build/eco/src``, the copy is synthesized
with the release's script, and ``eco/stage.tcl`` makes the netlist difference on the routed
database of run r19. The released RTL, testbench, constraints and flow are unchanged, so
``make`` still rebuilds r19 exactly.

Change
------

===============  ===========================================================================
Unit             Change
===============  ===========================================================================
``ingress_buf``  The writer freezes at edge R (a ``sync_cell`` of the core stop into
                 ``rx_clk``): no frame starts, commits or is dropped after it. The open flag,
                 and a cut by an rx stop at one of the three edges before the freeze, cross
                 to the core through a ``sync_cell`` each. The freeze is acknowledged back
                 through a third, and the held count is final three core cycles after that.
``cfg_unit``     The stop acknowledge waits for that final count, or 32 cycles when
                 ``rx_clk`` is stopped. A 3-bit count of the open frame, the cut frame and
                 the configuration request or answer in progress is added to the release's
                 count after its register, so the release's adder stays as it is.
``fc_port``      Wiring of the two new signals, and the time base takes no receive record
                 while the rx working half is in reset with the core.
===============  ===========================================================================

The patched RTL synthesizes to 61,042 cells against the release's 60,971
(``scripts/count_cells.tcl``). Units the patch does not touch come out up to 50 cells
different, because synthesis maps whole units anew; the difference below is what the layout
takes.

Netlist difference
------------------

``scripts/eco_diff.py`` compares every register input, macro input and output port of the
two synthesized netlists. An endpoint whose cone is identical in structure is unchanged. One
whose cone differs is simulated on 4,096 patterns with biased blocks, and one that agrees on
all of them is proved equal by ABC's ``cec``, in batches that are split where a batch fails.
On r20, 122 endpoints changed (19 of them found only by the proof) and 9,800 were proved equal.
Nets of the layout are reused where their own cone, read from the routed netlist, is proved
equal to the new net. Reuse by name alone was wrong: repair in r19 moved inversions along
named nets (``rebuffer7480``, an inverter ahead of ``u_ingress_buf._3373_``), and the first
ECO netlist failed equivalence on 1,661 points for that reason.

============================  =====
Figure                        r20
============================  =====
changed endpoints             122
added registers               21
added cells of the new cones  298
removed cells of old cones    249
added clock leaf buffers      13
buffers on long added nets    19
cells added (sign-off)        386
cells moved (sign-off)        539
nets rerouted (sign-off)      2063
============================  =====

Trials
------

Each trial was judged on the routed ECO database with the CI checks at both corners and modes.

======  =====================================================  ============  ==========
Trial   Change                                                 setup (ns)    hold (ns)
======  =====================================================  ============  ==========
1       whole writer frozen (first RTL version, 464 cells)     not routed    not routed
2       writer runs on; ``lost_count_q`` adder rebuilt          -3.934        -0.026
3       new terms added after the release's register            +0.342        -0.490
4       clock leaf nearest the register, weak leaves skipped    +0.341        +0.030
5       legal places before the clock leaves are chosen         +0.390        +0.094
6       clock tree fixed through the ECO                        -2.064        +0.094
7       seeds from input drivers and output loads only          +0.366        +0.095
8       leaf buffers beside registers with no leaf in 60 um     +0.352        +0.083
9       receive records held during the core's rx reset         +0.359        +0.093
10      sizes and buffers for added gates on long wires         +0.359        +0.093
======  =====================================================  ============  ==========

The slacks above are the CI checks' on the flow's extraction. Sign-off, with maximum RC at the
slow corner, read trial 9 at -0.153 ns on one endpoint (``u_cfg_unit.stop_seen_q`` to
``u_cfg_unit.stop_count_q[0]``, through an ``a21oi_1`` on 120 fF), where the repair had seen
+0.36 ns. Trial 10 gives every added gate on more than 150 um of wire the next size (5 gates)
or a ``buf_4`` beside it (19 gates), and sign-off's slack check then read setup +0.168 ns and
hold +0.088 ns.

* Trial 9 followed the bench: the first run of the new cases showed a stray receive record
  (id 0, time 0) after core stops that came with a sync frame, which release 1.0 has too. The
  rx request toggle falls with the rx reset of the core stop while the time base still takes
  records. The time base now holds records while either rx half is in reset.
* Trial 2: the rebuilt 10-bit adder of ``lost_count_q`` was spread over 500 um of the
  configuration and buffer region, with wires of 0.14 pF; the routed repair ended at -3.93 ns
  (``RCX-0970``, out of reach). Restructuring the patch so that the release's register and
  adder stay and a 3-bit count is added after it cut the cone to the time domain's total.
* Trial 3: an added register on a single-strength leaf 300 um away slowed that leaf's other
  sinks (``u_queue_select.rrdy_seen_q[1]`` hold -0.49 ns).
* Trial 5 met timing, but its repair had moved 46 clock buffers (the frozen clock tree check
  failed). Trial 6 holds the tree fixed, and the setup miss it showed came from added cells
  seeded towards every load of a wide released net. Trial 7 seeds from drivers and loads only.
* The sign-off clocks check of trial 5's layout failed on clock pin slew at the typical
  corner: 168 ps at ``u_ingress_buf.u_sync_freeze_ack.sync_q`` against 150 ps, 16 pins over,
  from synchronizer registers in the receive band on core leaves 250 to 490 um away. Trial 7
  still took leaves up to 480 um away. Trial 8 adds a leaf buffer of the sibling's kind on a
  branch at the sibling's depth for each register with no leaf within 60 um, and the clocks
  check then passed (19 of 19 items).

Sign-off
--------

``make signoff-eco SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` on the layout of trial 10 ran the
clock check, wrote and checked the views of 1.1, and ran ``signoff/fc_port_eco.toml``. The
clock check read core and ``scan_clk`` skew 0.520 ns at the slow corner, and core insertion
1.984 ns. The sign-off lines:

::

    PASS  frozen       6 of 6 items passed, 411 s
    PASS  slack        36 of 36 items passed, 1496 s
    PASS  bench        19 of 19 items passed, 1662 s
    PASS  gatesim      24 of 24 items passed, 1891 s
    PASS  mutants      2 of 2 items passed, 2127 s
    PASS  ir           2 of 2 items passed, 2290 s
    PASS  rtl          7 of 7 items passed, 2566 s
    PASS  drc          3 of 3 items passed, 3092 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fc_port-eco: 31 passed; not applicable: levels, faults, record

============================  ============  ============
Figure                        r19 (1.0)     r20 (1.1)
============================  ============  ============
setup slack, slow (ns)        +0.117        +0.168
hold slack, fast (ns)         +0.092        +0.090
shift hold slack, fast (ns)   +0.103        +0.088
sign-off clock skew (ns)      0.42          0.536
port skew (ns)                0.282         0.271
static IR drop (%)            0.048         0.051
power (mW)                    93.7          93.9
line / branch coverage (%)    96.9 / 94.5   97.0 / 94.6
placed cells                  81,814        81,951
============================  ============  ============

``runs/signoff.csv`` holds the recorded figures of ``fc_port-eco``. Not run on r20: the kit's
stricter antenna deck, a density check and a ``--release`` run of the ECO's configuration.

