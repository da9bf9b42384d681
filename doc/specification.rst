Block specification
===================

``fc_port`` is one 4GFC time-triggered Fibre Channel switch port for an avionics backbone
switch, hardened as one flat level in IHP SG13G2. The chip places eight copies around a
central crossbar. Frames from the PCS enter on the west edge, are checked, stored in the
ingress buffer and policed per virtual link, and leave to the crossbar on the east edge.
Frames from the crossbar are stored in a shared frame buffer, wait in ``NUM_QUEUES``
shaped and gated output queues and leave to the PCS on the west edge. A sync master on
the north edge corrects the local time and marks the schedule cycle.

What is seen at the ports and registers is in *Interface and register specification*.
This document gives the structure, the clocking, the floorplan and the budgets that they
rest on.

We keep one level. At about 100,000 cells and 14 SRAMs the sign-off command handles it
flat at 130 nm, and one level needs no partition budgets and no shared IR-drop budget.
The block's flat timing is therefore the level's own timing.

Clocks and modes
----------------

=============  ===========  ==========  =============  ======================================
Clock          Frequency    SDC period  Setup margin   Runs
=============  ===========  ==========  =============  ======================================
``core_clk``   127.5 MHz    7.843 ns    0.236 ns       fabric, policer, queues, schedule,
                                                       configuration
``rx_clk``     106.25 MHz   9.410 ns    0.283 ns       receive framing, ingress write
``tx_clk``     106.25 MHz   9.410 ns    0.283 ns       transmit framing, elastic buffer read
``time_clk``   100 MHz      10.000 ns   0.300 ns       time base, reset and clock control
``scan_clk``   25 MHz       40.000 ns   1.200 ns       every domain in ``shift``
=============  ===========  ==========  =============  ======================================

The rx and tx periods are those of 106.25 MHz at +100 ppm. The setup margin is 3% of each
period, and hold uncertainty is 0.05 ns on every clock. Timing is signed off at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with a 5% derate on cells and
nets, early and late.

The two modes are ``func`` and ``shift``. Each domain root is a clock mux that selects
``scan_clk`` when ``test_mode`` is high. The core and tx roots then pass a root clock gate
whose test enable is ``test_mode``. The gate enables come from the reset controller in
the time domain and are retimed on the ungated clock. In ``func`` the constraints hold
``test_mode`` and ``scan_en`` at 0. In ``shift`` they hold both at 1 and define only
``scan_clk``.

The four functional clocks are asynchronous. The constraints declare no clock groups.
Every crossing path keeps a maximum delay of one period of the faster clock, counted
without clock latency, and no hold check.

Clock gating (release 2.0)
--------------------------

From release 2.0 the core registers that load on an enable are clocked through gates of their
own, each an ``sg13g2_slgcp_1`` below the core root mux and root gate, so a core stop shuts them
with the rest of the core tree. The gates are not written in the RTL. Synthesis infers them from
the register enables, so the RTL, the equivalence proof and the sign-off see the enables as
before. The rules are:

* A gate holds 4 to 8 register bits of one enable in one core unit. Its enable is the registers'
  own load condition, made in the core domain from core registers, and is timed to the gate's
  latch like any data input.
* A register that takes held data from another domain keeps its enable multiplexer, so that the
  crossing ends at its data pin as declared. So do the crossbar port registers (``fab_*``),
  whose clock arrival the chip's crossbar budgets rest on, and the registers of the ingress
  buffer's rx half.
* The rx, tx and time domains are not gated. Together they hold 18% of the register power, and
  their gated trees missed the skew, slew and scan insertion limits.
* In ``shift`` every local gate is transparent. Its test enable is ``scan_en``, so the chains
  shift through every gate, and the capture cycle uses the functional enables. The root gates
  keep ``test_mode`` as their test enable.
* Resets need no clock. Every gated register is reset asynchronously by its domain's reset, so a
  gate that is shut at a reset, a stop or a restart leaves no register in an unknown state. A
  gate's latch is not reset. It follows the enable while the clock is low, so the first edge
  after the core clock starts again passes only if the enable was high before it.
* The SRAMs keep their registered chip enables (``A_MEN``, ``B_MEN``), which already shut each
  macro between accesses.
* No RTL enable is added, so the 2.0 copy has no patch of its own after release 1.3's.

Synthesis infers no gate at the top of the block, because every unit's asynchronous reset there is
made by another register or passes the ``test_mode`` bypass. Each gated unit is therefore
synthesized alone with its clocks and reset as ports, and the top then takes the units' gated
netlists as they are. The bank size and the saving are derived in the run record of release 2.0.

Clock-domain crossings
----------------------

Every Gray-coded count steps at most once per source clock cycle, and an assertion at
its source says so. Held data is qualified by a toggle that crosses through a
two-flop synchronizer. No other signal crosses.

=========================================  =================  ==================================
Crossing                                   From, to           Scheme
=========================================  =================  ==================================
committed frames                           rx, core           Gray count, data in the macros
freed ingress lines                        core, rx           Gray count, one line per cycle
elastic buffer pointers                    core, tx           Gray pointers, data in the macro
R_RDY received                             rx, core           4-bit Gray count
R_RDY released                             rx, tx             4-bit Gray count
frames ended on the wire                   tx, core           4-bit Gray count
tick count                                 time, rx and core  24-bit Gray count, no reset on
                                                              the rx side
cycle start and its tick                   time, core         toggle with held data
sync-frame arrival                         rx, time           toggle handshake with held data
one-step time request and value            tx, time, tx       four-phase handshake with held data
configuration reads and writes             core, rx/tx/time   toggle handshake with held data
domain resets                              time, each domain  ``reset_sync``
root gate enables                          time, core and tx  ``sync_cell`` on the ungated clock
stop requests and acknowledges             time, each domain  ``sync_cell`` each way
ingress writer freeze at a core stop       core, rx, core     ``sync_cell`` each way
frame open in the ingress writer           rx, core           ``sync_cell``, counted only while
                                                              the writer is frozen or ``rx_clk``
                                                              is stopped
frames cut on the receive side             rx, core           8-bit Gray count
link reset levels (LR, LRR, Idle seen,     rx, time, tx,      ``sync_cell``, one level changed
room for the credit, hold, link up)        core               at a time
``por_n``, ``port_en``, ``rx_los``         pins, time         ``sync_cell``
=========================================  =================  ==================================

Units
-----

=================  ========  ================================================================
Unit               Clock     Function
=================  ========  ================================================================
``rx_frame``       rx        delineation, CRC check, header capture, R_RDY and ordered-set
                             detection, arrival tick, sync-frame requests, rx registers
``ingress_buf``    rx, core  four 2P 512x32 macros (ING0 to ING3), line-aligned frames with
                             their status, commit and free-space counts, R_RDY release
``policer``        core      ``POL_PARAM`` and ``POL_STATE``, token bucket, acceptance window
``fabric_out``     core      beats and credits to the crossbar, configuration answers
``fabric_in``      core      beats and credits from the crossbar, steering, discard rules
``cfg_unit``       core      configuration frames, registers, bridges to the other domains
``buf_mgr``        core      frame buffer FB0 to FB3, descriptors in DESC, free list, queues
``out_queue``      core      shaper, gate and guard band per queue, registered flag
``queue_select``   core      one-cycle selection, link credit
``sched_walk``     core      ``SCHED_A`` and ``SCHED_B``, cycle tracking, gates, close ticks
``tx_feed``        core      frame buffer to elastic buffer
``tx_frame``       tx        elastic buffer read, delimiters, CRC, fill, R_RDY, LR and LRR,
                             one-step timestamps, tx registers
``time_base``      time      local time, tick count, cycle start, timestamp records
``rst_ctrl``       time      reset causes, stop and restart sequencing, link reset protocol
=================  ========  ================================================================

The wrappers ``sram_2p_512x32``, ``sram_1p_512x64``, ``sram_1p_256x32``, ``clock_gate``,
``clock_mux``, ``sync_cell`` and ``reset_sync`` hold every kit cell and macro that the RTL
names.

Memories
--------

========================  ====================================  ========  =========
Instances                 Macro                                 Clock     Area mm2
========================  ====================================  ========  =========
ING0 to ING3              RM_IHPSG13_2P_512x32_c2_bm_bist       rx, core  4 x 0.151
TX_EB                     RM_IHPSG13_2P_512x32_c2_bm_bist       core, tx  0.151
POL_PARAM, POL_STATE      RM_IHPSG13_1P_512x64_c2_bm_bist       core      2 x 0.150
FB0 to FB3                RM_IHPSG13_1P_512x64_c2_bm_bist       core      4 x 0.150
DESC                      RM_IHPSG13_1P_256x32_c2_bm_bist       core      0.049
SCHED_A, SCHED_B          RM_IHPSG13_1P_512x64_c2_bm_bist       core      2 x 0.150
========================  ====================================  ========  =========

The 14 macros cover 2.00 mm2, above the requirements' estimate of 1.85 mm2.

Every SRAM read goes from an address register through the macro into a data register,
with no logic between. At the slow corner the kit's Liberty gives a clock-to-output of
6.42 to 6.56 ns for the 1P 512x64 and 6.56 to 6.70 ns for the 2P 512x32 over their load
range. With the 5% derate the 2P read on ``core_clk`` takes up to 7.03 ns, so

  7.843 - 0.236 (margin) - 7.03 (macro) - 0.25 (flop setup) = 0.33 ns

remain for the wire and the skew between the macro clock pin and the capture register.
The capture registers are therefore placed at the macro pins, and the tree balances the
macro clock pins with them.

Sizes
-----

* Ingress buffer: 8 KB, 2048 words, as 512 lines of four words. A frame takes its two
  status words, six header words and the payload, rounded up to whole lines, so a
  maximum frame (2136 bytes) takes 536 words. The advertised credit of three frames needs
  1608 words, which leaves 440 words of slack for frames still being read.
* Frame buffer: 16 KB as 256 pages of 64 bytes. A maximum frame takes 34 pages, so seven
  fill the buffer.
* Fabric credits: 32 beats in each direction. The longest credit loop is the crossbar's
  output register, this block's input register and input buffer, the credit register and
  the crossbar's credit register, about eight core cycles, so 32 credits keep a burst
  moving at one beat per cycle with a fourfold margin.
* Link credit: with three credits and minimum frames of 15 words with their gap, the far
  end sends at line rate only while this block's transmitted frames leave a gap at least
  every 45 words less the credit loop.

Port budgets
------------

=====================  =========  ==========  ===============================================
Interface              Clock      External    Left inside the block
=====================  =========  ==========  ===============================================
crossbar, both ways    core_clk   5.1 ns      7.843 - 5.1 - 0.236 = 2.51 ns, against the mean
                                              register clock
PCS receive            rx_clk     3.8 ns      9.410 - 3.8 - 0.283 = 5.33 ns, against the pin
PCS transmit           tx_clk     3.8 ns      5.33 ns, against the pin
sync master            time_clk   4.5 ns      10.0 - 4.5 - 0.300 = 5.20 ns, against the pin
scan                   scan_clk   10 ns       28.8 ns
=====================  =========  ==========  ===============================================

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The crossbar's
budget counts from this block's mean core clock arrival, because the crossbar's flops see
the same insertion delay. So every fabric port has a register next to its pin, and the
2.51 ns cover the pin buffer, the wire along the east edge and the register.

Resets
------

Each domain asserts its reset asynchronously and releases it on its own clock through
``reset_sync``. The core reset fans out through one registered stage per unit group,
each stage asynchronously reset by the raw request, so every core flop is released on
the same edge and each stage drives a few thousand flops within one period at the slow
corner. Every point that drives an asynchronous reset is forced inactive by
``test_mode``, because scan shifts through these registers.

Floorplan
---------

The outline is a 1.4:1 rectangle, wider than tall, started at 62% utilization of the
synthesized cells with every flop a scan flop, and the macros. At RTL freeze that is 3.20 mm2,
so the die is at most 5.25 mm2. Three large macros fill a row of this core, so the macros stand
in five rows with their pins towards the logic, facing each other in pairs across the bands:

=========  ==================================  ============  ================
Row        Macros, west to east                Orientation   Pins face
=========  ==================================  ============  ================
N          FB1, FB0, SCHED_A                   R0            buffer band
U          FB3, FB2                            MX            buffer band
T          TX_EB, DESC, SCHED_B                MX            transmit band
R          ING3, POL_PARAM, POL_STATE          R0            receive band
S          ING0, ING1, ING2                    MX            receive band
=========  ==================================  ============  ================

Rows R and T stand back to back and separate the receive band in the south from the transmit
band, with a channel at each end for the buses that cross them. Row U leaves a channel at the
west edge and an opening of about 930 um to the east, where the transmit and buffer bands meet
and SCHED_A faces SCHED_B.

The PCS pins and the rx and tx framing sit on the west edge, the crossbar pins and their
registers on the east edge, and the time base and reset controller in the north-west
corner next to the north pins. ``core_clk`` enters at the middle of the east edge, where
its root mux and gate stand, and its trunk runs to the die centre, since a corner root
would need about 4 mm of trunk against the 3.0 ns insertion limit. The exact core size,
halos and channels are derived from the trial synthesis in the flow's run records.

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps carry the supply,
with the block's supply pins on TopMetal1. TopMetal2 is left to the chip. Over each SRAM,
Metal5 straps cross its upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Signals
route on Metal1 to Metal5. The static drop is at most 2.5% per rail (30 mV of 1.2 V) at the
typical corner, fed at the TopMetal1 pins, and the whole budget is this level's.

Scan
----

Every register is a scan flop. There are eight chains, each inside one clock domain, so
no lockup latch is needed: five in core and one each in rx, tx and time. In ``shift`` the
domain resets are held inactive, the root gates are transparent and the SRAMs are
disabled. The flow swaps the flops after the floorplan and stitches by placement after
the first global placement. No chain ends on the first stage of a synchronizer.
