Run r25: release 2.0, six faults at the ports mended
=====================================================

Directed cases at the ports of release 2.0 showed six faults, three of them serious (a wrong
arrival tick, a hung path to the crossbar, a transmit record for a frame that never left). Release
2.0 had not yet been signed off, so the mends go into its own copy as one RTL patch
(``eco/rev2_rtl.patch``), and the whole layout is built again from synthesis of that copy under
the flow variant ``rev2``. Each fault has a directed case in a bench file of the project's own,
which fails on the copy without the patch and passes with it.

Faults and mends
----------------

===  =============================================  ===========================  =====================
No.  Fault                                          Mended in                    Case (``+case=``)
===  =============================================  ===========================  =====================
1    arrival tick 0 for a frame taken just after    ``rx_frame``                 ``arrival_tick``
     an rx reset, and at power-on
2    a frame stored as ``rx_clk`` stops is not      ``ingress_buf``              ``stored_count``
     counted in ``RX_FRAMES``
3    a cut configuration request holds every        ``fabric_in``, ``cfg_unit``  ``cut_request``
     frame to the crossbar
4    a ``POL_STATE`` write that meets a decision    ``policer``                  ``state_write``
     of its VL is lost
5    a frame cut by loss of sync just before a      ``ingress_buf``              ``late_cut``
     port disable is counted nowhere readable
6    a transmit record for a sync frame whose SOF   ``tx_frame``                 ``tx_record``
     never leaves
===  =============================================  ===========================  =====================

1. The 24 tick synchronizers of ``rx_frame`` and ``tick_q`` were reset with the rx working half, so
   ``tick_q`` read 0 for three ``rx_clk`` edges after every release, and a SOF taken then stored
   tick 0 in the status, the receive record of a sync frame and the policing window. They now have
   no reset and hold a known tick from the third edge, before a SOF can reach ``arrival_q``. The
   other counts that cross a reset were read one by one (tick into ``sched_walk``, committed and
   freed lines, R_RDY counts, elastic buffer pointers, frames ended): each has a start-up guard or
   a source held at its reset value across the release, and needed no change.
2. ``stored_q``, the pulse that ``RX_FRAMES`` counts, followed the commit on the working reset,
   one edge after the commit count stepped on the keep-alive reset. A clock stopping between the
   two lost the count. ``stored_q`` and ``overflow_event_q``, which had the same cause for
   ``RX_OVERFLOWS``, are now on the keep-alive reset.
3. ``fabric_in`` ended a cut configuration frame and counted it, but told ``cfg_unit`` nothing,
   so the answer that had started stayed open and ``fabric_out`` held every frame behind it. A cut
   marker now follows the forwarded beats in order. A request cut before its answer starts gets
   none; a started answer ends at once with an error beat for every command not received, so its
   beats match its ``LENGTH``, and no cut request counts in ``CFG_FRAMES``. The cut by a new
   configuration prefix ends the same way.
4. A decision reads its state in slot 1 and writes it back in slot 3 of the next grid cycle, and a
   configuration write in slot 2 between them was overwritten. The policer now marks such a
   decision stale: its outcome stands, its write-back is dropped, and the next decision of the VL
   reads the written state instead of the bypass.
5. Reads of space 4 end in an error from the start of an rx stop until the rx working half leaves
   its reset (edge W), and a port disable in that time cleared ``RX_LOST`` unread. The cut flag is
   now held through the rx stop and six edges past W, and the core counts the frame when edge R
   comes no later than W+6. The first read after W is answered at W+3 at the earliest, and an
   answer leaves by F-1 only if read by R-4, which gives the boundary (*Interface and register
   specification*, Core stop count).
6. ``time_base`` makes the transmit record as it takes the time request, and a stop, flush or
   link hold between request and acknowledge cleared the frame's start. A raised request now
   commits the frame: the SOF goes at the acknowledge, and the stop acknowledge, the read flush
   and LR or LRR wait until then. A link hold no longer makes a second record with the same
   ``OX_ID``, which a scratch run had shown.

The specification carries each new rule where a reader looks: Resets, Core stop count, Frames
from the crossbar and ``CFG_FRAMES``, Requests that meet and Policing, and Transmit.

Testbench
---------

The copy's testbench held the old rule of fault 5 (a cut at edge R-3 or earlier counted in
``RX_LOST`` alone), and its stop and restart runs failed three cases in every seed on the mended
RTL (``CORE_LOST rose by 1, expected 0``). ``eco/rev2_tb.patch`` drops that exclusion from the
copy's core stop model. With it, seeds 1 to 10 pass on the mended RTL and netlist, and seed 3
fails those cases without the mends (``CORE_LOST rose by 0, expected 1``, ``make
test-rev2-faults``). The locked testbench and its earlier patches are unchanged.

The six cases (``tests/bench/rx_faults_tb.sv``, ``tests/bench/core_faults_tb.sv``) were written
from the specification and the fault reports, apart from the RTL. Each ends in ``BENCH FAIL`` on
the copy without the patch, with these first lines:

===============  ==============================================================================
Case             First failing line without the mends
===============  ==============================================================================
arrival_tick     frame 1070 on fab_out: arrival tick 000000, expected 00071a to 00071b from its
                 SOF edge
stored_count     clock stop 4 edges after the EOF: RX_FRAMES +0, RX_LOST +0, 1 delivered
late_cut         lead 2, low 10, not polled: 1 frame lost, RX_LOST before F shows 0, CORE_LOST
                 +0, RX_LOST 0 after the restart
cut_request      cut after 3 beats by a data SOF: link frame 1 not on fab_out 2355 core cycles
                 after its EOF
state_write      round 5: no split point fits passes PPPPPPPPPPPP and POL_STATE
                 0043000af400288c
tx_record        CTRL link reset posted 20 cycles after the sync frame: transmit record for
                 OX_ID 03f3 with no SOF of that frame on tx_data
===============  ==============================================================================

Seeds 2 to 10 of the cases gave the same verdicts on both copies. Each case also failed once in a
scratch copy with a wrong expected value on the mended RTL, which shows that its checks are live.
All six pass on the mended RTL and on the routed 2.0 netlist (``make rev2-faults`` and
``rev2-faults-netlist``).

Layout
------

The mends add 13 registers and move the placement. The first layout of the mended copy failed the
clock check at the slow corner: core skew 0.626 ns, and in ``shift`` rx insertion 2.736 ns and
scan skew 0.850 ns.

* The latest core sinks were gated banks of ``policer``, ``fabric_in`` and ``cfg_unit`` behind one
  upper tree net that spans two macro rows. Routed, it carried 0.32 pF and reached its leaves
  with a 0.28 ns slew, so those banks came 0.2 ns later than the tree's own estimate (0.411 ns of
  skew at the tree), while the SRAM clock pins stayed first at 1.87 ns. A repair of the routed
  tree, rounds judged by skew and slack, found no gain on ``core_clk`` and worsened the rx slew,
  and buffering long clock wires after the tree put 200 to 480 weak buffers on the trees and
  tripled the skew, so neither was kept. With the non-default rule on every level of the tree
  above the register nets (``-apply_ndr full``) the same placement gave 0.513 ns.
* In ``shift`` the two buffers ahead of the rx mux, which the earlier core tree needed, put the rx
  sinks at 2.74 ns, and the time tree started at 1.90 ns through the trunk alone. The trunk now
  holds the time branch back by two buffers, 0.1 ns each, and the rx branch by none.

=========================================  ============  ============  ============
Clock check, slow corner (ns)              first layout  with NDR      final
=========================================  ============  ============  ============
core skew, func                            0.626         0.513         0.517
core latest sink, func                     2.491         2.379         2.389
rx latest sink, shift                      2.736         2.738         2.552
scan skew, shift                           0.850         0.841         0.517
typical clock pin slew, worst (ps)         133           132           133
=========================================  ============  ============  ============

The first whole sign-off of that layout (``make signoff``, working tree) failed its slack check
by 4 ps at the slow corner, every other check that had ended then passing (bench, coverage,
clocks, routing, crossings, electrical, frozen, equivalence among them):

::

    FAIL  slack        35 of 36 items passed
      fail setup/func/slow_1p08V_125C: -0.004123 ns (at least 0),
      u_cfg_unit.command_address_q[2]$_DFFE_PN0P_/Q to u_cfg_unit.rsp_data_q[2]$_DFFE_PN0P_/D

The path is an address decode in ``cfg_unit`` whose ``nand2_1`` and ``nor2b_1`` gates drive up to
130 fF with slews of 0.9 to 1.3 ns. The flow's own timing read it at +0.493 ns, and the routed
repair, which works to 0.3 ns, left it alone; the sign-off times the slow corner with maximum RC
and the kit's via resistances, which costs such weakly driven nets most. The variant now repairs
setup to 0.55 ns on the routed wires (``FC_ROUTED_SETUP_MARGIN`` in ``eco/rev2_config.mk``). The
placement and the tree stay as they were (core and scan skew 0.511 ns), and the sign-off's slack
and electrical checks then passed with setup +0.339 ns, hold +0.105 ns at the fast corner and
shift hold +0.077 ns. That run was stopped before its DRC, LVS, IR, mutant and gate-level checks
had ended.

Sign-off
--------

A separate clone at commit ``e5bc400``, with a build folder of its own, ran ``make signoff
SIGNOFF_CORES=10 REV2_SIGNOFF_FLAGS=--record`` in 1 hour 26 minutes. Every check ahead of the
sign-off passed: the clock check, the views and their checks, the stop and restart seeds 1 to 10
on the 2.0 RTL and netlist (0 of 107 core stop checks missed, the skewed count 107 of 107 missed),
the M1 case, the six fault cases on the RTL and the netlist and their failing runs without the
mends, and the idle figure. The lines of the sign-off:

::

    PASS  bench        19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       ...  slew/func/typ_1p20V_25C 130.98 ps (at most 150)
    PASS  ir           ...  0.058583 % (at most 2.5)
    PASS  mutants      ...  27 of 30 caught; control 20 of 20
    PASS  coverage     ...  lines 96.642 %, branches 93.992 %
    PASS  drc          4 of 4 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS fc_port_rev2: 31 passed; not applicable: levels, faults, record
    FAIL: core_clk port arrival slow_1p08V_125C: 2.241 ns against 1.789 ns, +0.452 ns (bound 0.1 ns)
    port arrival: open, as signoff/pending lists it

=================================  ============  ============
Figure                             r24           r25
=================================  ============  ============
setup slack, slow (ns)             +0.212        +0.339
hold slack, fast (ns)              +0.084        +0.105
shift hold slack (ns)              +0.069        +0.077
core and scan skew, check (ns)     0.590         0.511
core insertion, slow (ns)          2.18          2.39
port arrival, slow (ns)            1.973         2.241
workload power (mW)                64.27         64.20
idle power (mW)                    46.05         45.87
static IR drop (%)                 0.044         0.059
cells synthesized                  48,490        48,498
local clock gates                  912           900
mutants caught                     28 of 30      27 of 30
line / branch coverage (%)         97.1 / 94.7   96.6 / 94.0
=================================  ============  ============

The mutant that the sign-off's testbench now misses, ``take_cut && answer_started`` stuck at 0 in
``cfg_unit``, sits in the mend of fault 3. The sign-off's testbench never cuts a configuration
request after its answer has started. The directed case ``cut_request`` fails on a copy of the
2.0 RTL with that change (the answer stays open and the link frames stay held), but the sign-off
counts only its own testbench.

``signoff run signoff/fc_port_rev2.toml --release`` on that result ended ``SIGNOFF PASS
fc_port_rev2: 32 passed; not applicable: levels, faults`` in 59 minutes, its record check equal
to the rows just written. It left the kit's extra rules out, as it does for a release of over
10,000 cells; they passed in the run before.

What stays open or unchecked:

* The port arrival grew from +0.184 ns (run r24) to +0.452 ns at the slow corner: the whole core
  tree of the mended layout is about 0.2 ns deeper. No attempt was made on it in this run.
* In the band where the rx working half leaves its reset seven or eight edges before R, some
  clock phases leave a cut frame in ``RX_LOST`` alone, which the core reset clears. A probe with
  ``rx_los`` high for 10 cycles and ``port_en`` falling 98 ``time_clk`` cycles after it showed such
  a loss read nowhere over 73 polling offsets. Counting it would count it twice where a read can
  show it, so the rule states the band.
* A transmit stop acknowledge now waits for a raised time request, up to about 60 ns; the reset
  controller has no time-out on it.
* The specification's crossing table calls the one-step time request a toggle handshake, while
  the RTL uses a four-phase handshake, before the mends as after. It was left as it was.
* The working-tree layout was not signed off again after the routed margin changed; the sign-off
  above ran in the separate clone.
