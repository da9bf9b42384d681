Interface and register specification
====================================

``fc_port`` is one 4GFC time-triggered Fibre Channel switch port. Frames from the PCS
(west) are checked, stored in the ingress buffer, policed per virtual link (VL) and sent
to the crossbar (east). Frames from the crossbar are stored in a shared frame buffer,
queued in ``NUM_QUEUES`` output queues with shaping, gating and a guard band, and sent to
the PCS. A sync master (north) supplies time corrections and the cycle start and collects
timestamp records. This document gives what is seen at the ports and at the
configuration registers, fully enough to verify the block from.

The block is built with ``NUM_QUEUES`` = 20 output queues (queue numbers 0 to 19).

Conventions
-----------

* Byte 0 of a 32-bit word is bits [31:24] and is sent first on the link. Byte 0 of a
  64-bit beat is bits [63:56]. Flag bit ``i`` of a 4-bit K field belongs to byte ``3-i``
  (``rx_k[3]`` is the K flag of ``rx_data[31:24]``).
* A tick is one ``time_clk`` period (10 ns). Tick counts are 24 bits and wrap.
* Counters are 32 bits, wrap, and are cleared only by the reset of the domain that
  holds them.
* Lengths on the fabric and in registers are in bytes unless the name ends in ``_WORDS``.

Ports
-----

Every input and output is registered inside the block, except the clocks, ``test_mode``
and ``scan_en``.

=======================  ===  ========  ============================================
Port                     Dir  Clock     Function
=======================  ===  ========  ============================================
``core_clk``             in   n/a       127.5 MHz core clock
``rx_clk``               in   n/a       106.25 MHz recovered receive clock, may
                                        stop, only while ``rx_los`` is high
``tx_clk``               in   n/a       106.25 MHz transmit reference
``time_clk``             in   n/a       100 MHz time base clock, never stopped
``por_n``                in   async     power-on reset, low active
``port_en``              in   async     port enable, low disables the port
``rx_data[31:0]``        in   rx_clk    decoded receive word
``rx_k[3:0]``            in   rx_clk    K flag per byte
``rx_cv``                in   rx_clk    code violation in this word
``rx_los``               in   async     PCS loss of sync
``tx_data[31:0]``        out  tx_clk    transmit word
``tx_k[3:0]``            out  tx_clk    K flag per byte
``fab_in_data[63:0]``    in   core_clk  beat from the crossbar
``fab_in_be[7:0]``       in   core_clk  byte valid, bit 7 is byte 0
``fab_in_sof``           in   core_clk  first beat of a frame (the prefix beat)
``fab_in_eof``           in   core_clk  last beat of a frame
``fab_in_qid[4:0]``      in   core_clk  output queue, valid with ``fab_in_sof``
``fab_in_valid``         in   core_clk  beat valid
``fab_in_credit``        out  core_clk  one beat credit returned to the crossbar
``fab_ready``            out  core_clk  high while the core domain is out of reset
``fab_out_data[63:0]``   out  core_clk  beat to the crossbar
``fab_out_be[7:0]``      out  core_clk  byte valid
``fab_out_sof``          out  core_clk  prefix beat
``fab_out_eof``          out  core_clk  last beat
``fab_out_qid[4:0]``     out  core_clk  output queue at the far port, valid with SOF
``fab_out_valid``        out  core_clk  beat valid
``fab_out_credit``       in   core_clk  one beat credit from the crossbar
``sync_corr_valid``      in   time_clk  apply ``sync_corr`` in this cycle
``sync_corr[31:0]``      in   time_clk  signed correction of local time, in ns
``sync_cycle_start``     in   time_clk  one-cycle pulse at the start of each cycle
``sync_rec_valid``       out  time_clk  one-cycle pulse, a timestamp record
``sync_rec_tx``          out  time_clk  1 for a transmitted, 0 for a received frame
``sync_rec_time[63:0]``  out  time_clk  local time of the frame's SOF, in ns
``sync_rec_id[15:0]``    out  time_clk  OX_ID of the sync frame
``scan_clk``             in   n/a       25 MHz scan clock
``test_mode``            in   static    1 selects ``scan_clk`` in every domain
``scan_en``              in   scan_clk  scan shift enable
``scan_in[7:0]``         in   scan_clk  chain inputs
``scan_out[7:0]``        out  scan_clk  chain outputs
=======================  ===  ========  ============================================

In functional operation ``test_mode`` and ``scan_en`` are 0.

Link words
----------

The PCS delivers and takes decoded words. An ordered set has ``k = 4'b1000`` and byte 0
equal to K28.5 (``8'hBC``). The block recognizes and sends these ordered sets. On
receive, byte 1 of an EOF may be ``8'h95`` or ``8'hB5`` (either running disparity). On
transmit the block sends ``8'h95`` and the PCS corrects the disparity.

==========  ================  ===========================================
Name        Word              Use
==========  ================  ===========================================
Idle        ``BC 95 B5 B5``   fill word
R_RDY       ``BC 95 4A 4A``   one buffer-to-buffer credit
LR          ``BC 49 BF 49``   link reset
LRR         ``BC 35 BF 49``   link reset response
SOFi3       ``BC B5 56 56``   SOF code 0
SOFn3       ``BC B5 36 36``   SOF code 1
SOFi2       ``BC B5 55 55``   SOF code 2
SOFn2       ``BC B5 35 35``   SOF code 3
SOFf        ``BC B5 58 58``   SOF code 4
EOFn        ``BC 95 D5 D5``   EOF code 0
EOFt        ``BC 95 75 75``   EOF code 1
EOFa        ``BC 95 F5 F5``   EOF code 2 (abort)
==========  ================  ===========================================

A frame on the link is a SOF, the 24-byte header (six words), the payload (0 to 528
words), the CRC word and an EOF. The CRC is the CRC-32 of IEEE 802.3 (the one that
zlib's ``crc32`` gives) over the header and payload bytes in the order sent. With that
value ``C`` the CRC word is ``{C[7:0], C[15:8], C[23:16], C[31:24]}``. Between two
frames at least six words are sent, each an Idle or an R_RDY.

Header fields used by the block: ``D_ID`` is word 0 bits [23:0], ``S_ID`` is word 1
bits [23:0], ``TYPE`` is word 2 bits [31:24], ``OX_ID`` is word 4 bits [31:16].

================  ========  ==============================================
Frame kind        TYPE      Handling
================  ========  ==============================================
configuration     ``FE``    answered on the fabric, from the link it is
                            handled as data
clock sync        ``E8``    timestamped at receive and transmit
data              others     forwarded
================  ========  ==============================================

Receive
-------

A frame opens at a SOF word and closes at an EOF word. The block drops the frame and
counts it when any of these holds, and stores it otherwise:

* the CRC does not match (``RX_CRC_ERRORS``),
* a word inside the frame has ``rx_cv`` set, or a K word other than an EOF appears inside
  it (``RX_CODE_ERRORS``),
* it is shorter than a header and CRC, longer than 2136 bytes plus CRC, or ends in EOFa
  (``RX_FORMAT_ERRORS``),
* a SOF arrives while it is open (the open frame is dropped, ``RX_FORMAT_ERRORS``),
* the ingress buffer has no room for it (``RX_OVERFLOWS``).

Words outside a frame that are not recognized ordered sets are ignored. Each SOF takes
the current tick as the frame's arrival tick. A stored frame is given to the core with
its 64-bit status:

=========  ==============================================================
Bits       Field
=========  ==============================================================
[11:0]     ``LENGTH``, header and payload bytes (24 to 2136)
[14:12]    SOF code
[17:16]    EOF code
[21]       sync frame (TYPE ``E8``)
[47:24]    arrival tick
[56:48]    VL, ``D_ID[8:0]``
others     0
=========  ==============================================================

For a sync frame the block also makes a receive record (see Time base). Each received
R_RDY adds one link credit to the transmit side.

Buffer-to-buffer credit
~~~~~~~~~~~~~~~~~~~~~~~

The far end may send three frames before it needs an R_RDY. This credit is fixed and is
not the ``BB_CREDIT`` register, which holds the credit towards the far end. The ingress
buffer holds 2048 words, and a maximum frame takes 536 words (two status words and 534
words of header and payload, rounded up to four words). For every received frame, good or
dropped, one R_RDY is owed. An owed R_RDY is released when the free space, less the frame
itself, still holds ``(3 - owed + 1)`` maximum frames, where ``owed`` counts the frames
received and not yet answered. Otherwise it is released when reading frees that space. At
an otherwise empty buffer the R_RDY of any frame of up to 440 words, a minimum frame among
them, is released at the frame's EOF.

The transmit side sends released R_RDYs in the gaps between frames and never inside a
frame. Those released before a gap begins go ahead of its Idles. An R_RDY released after
the first Idle of a gap goes at once while no frame waits to start, and otherwise in the
next gap. A gap holds at least six words and at least two Idles before the next SOF, so
it grows when more than four R_RDYs are waiting. With three credits, the receive side
reaches line rate only while the transmitted frames leave a gap at least every 45 words
less the credit loop (three minimum frames at 15 words each). The throughput workload runs
minimum frames both ways at once.

Fabric interface
----------------

A frame on the fabric is one prefix beat followed by the header and payload beats. The
prefix beat has ``sof`` high, all byte-valid bits set, and carries the 64-bit status
above. Header words 0 and 1 form the next beat (word 0 in [63:32]), and so on. The last
beat has ``eof`` high and its byte-valid bits mark the valid bytes (``8'hFF`` or
``8'hF0``). The CRC does not cross the fabric. ``qid`` is valid on the prefix beat only.
Beats of one frame may have idle cycles between them.

Credits count beats. Each direction starts with ``FABRIC_CREDITS`` = 32 when
``fab_ready`` rises. ``fab_in_credit`` pulses once for every beat the block has taken
from its input buffer, and the crossbar must not send a beat without a credit.
``fab_out_credit`` pulses once for every beat the crossbar has freed, and the block
sends a beat only while it holds a credit. 32 credits cover the credit loop of either
direction, so a burst moves one beat every core cycle.

``fab_ready`` is low while the core domain is in reset or being stopped. While it is
low the block drives ``fab_out_valid`` and ``fab_in_credit`` low and ignores
``fab_in_valid``. When it falls the crossbar discards any partial frame from this port
and sends nothing more to it. When it rises both sides load 32 credits.

Frames to the crossbar
~~~~~~~~~~~~~~~~~~~~~~

Each stored frame is policed (see Policing). A passed frame is sent with
``fab_out_qid`` set to the VL's ``QID``. Configuration responses go out between frames
with ``fab_out_qid`` equal to ``CFG_QID`` as it stands before the request's commands.
Frames leave in the order received.

Frames from the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

A frame with TYPE ``FE`` is a configuration frame and goes to the configuration unit,
whatever its qid. Any other frame goes to queue ``fab_in_qid``. The block discards and
counts a frame (``FAB_IN_DISCARDS``) whose qid is ``NUM_QUEUES`` or more. A SOF that
arrives while a frame is open cuts the open frame, which is discarded and counted
(``FAB_IN_CUT``); the new frame is taken. A frame discarded for its qid counts in
``FAB_IN_DISCARDS`` only, also when cut. A frame cut before its third beat (TYPE) is taken
as a data frame. A cut configuration request is not counted in ``CFG_FRAMES``. Its answer
has started, and ends at once: each beat after the prefix that the request's ``LENGTH``
calls for (``LENGTH``/8 rounded up) and that has not been sent goes out as an error beat
(bit 62 set, other bits 0), with ``eof`` on the last. If that many beats have been sent
already, the answer ends with one error beat.

The frame buffer holds 256 pages of 64 bytes. While it has no free page the block takes
no beats and returns no credits. Once it has been full for ``FULL_TIMEOUT`` core cycles
(default 65536, 0.51 ms, well above the longest restart of a domain), the block takes
every beat, discards whole data frames from their SOF and counts them
(``FAB_IN_DISCARDS``), returns their credits, and still takes configuration frames.
It leaves this state at the first SOF at which a page is free.

Output queues
-------------

Each queue holds frames in arrival order. In every core cycle a queue is eligible when
all of these hold, and the flag is registered:

* it holds a frame,
* its shaper credit is 0 or more, or its shaper is off,
* its gate is open,
* the head frame's wire time fits before its gate closes (guard band).

The link selects in one cycle among the registered flags, the highest eligible queue
number first, while ``link_up`` holds, the link credit is above 0 and the transmit path
takes a selection. Each selection takes one link credit, and each R_RDY received gives
one back. After a link reset completes the credit is ``BB_CREDIT`` less the frames that
were selected before it and have not yet ended on the wire, which are still sent.

Credit-based shaper
~~~~~~~~~~~~~~~~~~~

The credit is a signed count in 1/256 byte. In every core cycle in which the queue holds
a frame or the credit is negative, it grows by ``IDLE_SLOPE`` (1/256 byte per core
cycle). When the queue is empty and the credit is positive, it is set to 0. A selection
takes ``LENGTH x 256`` from it. The credit saturates at plus and minus 2^23. With the
shaper off the credit stays 0.

Window gate and guard band
~~~~~~~~~~~~~~~~~~~~~~~~~~

The active schedule gives each queue a gate that is open or closed and, when open, the
tick at which it closes. With ``W = LENGTH/4``, the wire time of the head frame is

  ``W + 19 + max(GUARD_WORDS, min(W, 128) + 4)`` ticks.

One tick is longer than one word, so this bounds the time from the selection to the last
word of the EOF in both cases that the transmit path has: behind a previous frame, where
the tail of that frame and the gap come first, and on an idle link, where the SOF waits
until the frame or 128 words of it are in the elastic buffer. The 19 ticks cover the CRC,
the EOF, the gap, the pipeline and the time request of a sync frame. A frame is eligible
only while that many ticks remain before the gate closes. The close tick is the start of
the next entry when the gate is closed there, and otherwise the start of the entry after
it, where the gate is taken to close even if it stays open. With no schedule loaded
(``SCHED_COUNT`` of the active table 0) every gate is open and no guard band applies.
``GUARD_WORDS`` (default 24) covers the tail of a previous frame and must not be set
lower.

Transmit
--------

A selected frame is read from the frame buffer into the transmit elastic buffer (512
words). A new selection is taken only when fewer than ``GUARD_WORDS - 8`` words of the
previous frame remain to be sent, so the previous frame delays the SOF of the selected one
by at most ``GUARD_WORDS`` words. The transmit side starts a frame once the whole
frame, or 128 words of it, is in the elastic buffer, so it never runs dry while the core
domain runs. Together these two rules let back-to-back frames leave at line rate only at
the minimum size, since a longer frame is still being moved into the elastic buffer when
the previous frame and its gap have been sent. The transmit side sends SOF, the header and
payload, the CRC computed by the block, and the EOF from the frame's status. Between
frames it sends R_RDYs and Idles.

For a sync frame the transmit side asks the time base for the time before it sends the
SOF. The block writes the local time at which the time base takes the request, plus
``TX_TS_LEAD`` ns, as a 64-bit value into payload words 0 and 1 (word 0 the upper half),
and computes the CRC after that. ``TX_TS_LEAD`` is set to the measured delay from the
request to the SOF. The block makes a transmit record with the same time. Once the
transmit side has asked for the time, it sends the frame's SOF when the answer comes, even
if a stop or a link reset has begun since, and the frame is then on the wire for the rules
below. Every transmit record so belongs to a frame whose SOF was sent, and a frame has one
record. A sync frame with fewer than two payload words takes only the words that fit, the
upper half first, and its record is made all the same.

A frame cut by a stop of the core or transmit domain ends at once with an EOFa, and the
far end discards it. A sync frame whose time was asked for before the stop sends its SOF
and then the EOFa. A link reset that another domain's stop starts lets the frame on
the wire finish, then sends its LR or LRR.

Time base
---------

Local time is a 64-bit count of ns. It grows by 10 in every ``time_clk`` cycle, and by
``10 + sync_corr`` in a cycle with ``sync_corr_valid``. The tick count grows by one in
every cycle and takes no correction. At each ``sync_cycle_start`` pulse the block takes
the tick as the start of a new schedule cycle.

A record is a one-cycle pulse on ``sync_rec_valid`` with ``sync_rec_tx``,
``sync_rec_time`` and ``sync_rec_id``. For a received sync frame the time is the local
time at which the time base takes the record, less 10 ns for each tick since the frame's
arrival tick. The time base takes it within 16 ticks after the frame's EOF, so it equals
the local time at the arrival tick unless a correction falls between the arrival and the
record, which then moves the record by its amount. For a transmitted one it is the value written into the
frame. A record that finds the previous one of the same kind not yet made is lost and
counted (``TIME_RECORDS_LOST``).

Schedule
--------

The schedule is a list of entries in ``SCHED_A`` and ``SCHED_B``. One table is active,
the other is the shadow that configuration writes. Each entry is 64 bits:

=========  ====================================================
Bits       Field
=========  ====================================================
[23:0]     ``OFFSET``, ticks from the cycle start
[43:24]    ``GATES``, bit q open for queue q
others     0
=========  ====================================================

Entry 0 starts at offset 0, offsets rise, and an entry lasts until the next one, the
last until the cycle ends. ``CYCLE_TICKS`` gives the cycle length. Each cycle starts at
the tick of the latest ``sync_cycle_start`` that the core has seen, or, when none came,
one cycle after the previous start. So a time correction at the master takes effect by
the next cycle.

A gate change at offset ``T`` reaches the queue's eligibility flag 0 to 4 core cycles
after the tick ``cycle start + T``, never before it. Writing ``CTRL.SWAP`` makes the
shadow active at the next cycle start. Writes to the shadow table are refused with an
error while a swap is pending. A ``SWAP`` written while one is pending is taken without
error, and the tables swap once.

Policing
--------

Every stored frame is looked up by its VL in ``POL_PARAM`` and ``POL_STATE``. The
decision is made at most 8 core cycles after the last header word is read from the
ingress buffer, and one decision can be made every 4 core cycles, back-to-back frames
of one VL included.

``POL_PARAM`` entry (64 bits, written by configuration):

=========  ==================================================================
Bits       Field
=========  ==================================================================
[0]        ``ENABLE``; frames on a disabled VL are dropped
[1]        ``TT``, time-triggered: the acceptance window is checked
[6:2]      ``QID``
[16:7]     ``MAX_WORDS``, longest header and payload in words
[28:17]    ``RATE``, words credited per 1024 ticks
[40:29]    ``DEPTH_WORDS``, bucket size
[52:41]    ``WIN_OPEN``, window start in units of 32 ticks from the cycle start
[63:53]    ``WIN_WIDTH``, window length in units of 32 ticks
=========  ==================================================================

``POL_STATE`` entry (64 bits, written by the policer and by configuration):

=========  ==================================================================
Bits       Field
=========  ==================================================================
[23:0]     ``TOKENS`` in 1/1024 word
[47:24]    ``LAST_TICK``, arrival tick of the last frame decided
[63:48]    ``DROPS``, frames dropped on this VL, saturating
=========  ==================================================================

For a frame of ``W = LENGTH/4`` words that arrived at tick ``A``, with ``D = A -
LAST_TICK`` (24 bits, then limited to 2^20 - 1):

1. ``TOKENS = min(TOKENS + RATE x D, DEPTH_WORDS x 1024)``, then ``LAST_TICK = A``.
2. The frame passes when ``ENABLE`` is set, ``W <= MAX_WORDS``, ``TOKENS >= W x 1024``
   and, for a TT VL, ``WIN_OPEN x 32 <= P < (WIN_OPEN + WIN_WIDTH) x 32``, where ``P``
   is ``A`` less the start of the schedule cycle in which the frame arrived.
3. A passed frame takes ``W x 1024`` from ``TOKENS``. A dropped one adds 1 to ``DROPS``
   and is counted in ``POL_DROPS``.

After a core reset both tables are cleared to 0 before the first frame is read, so every
VL starts disabled. Configuration accesses to spaces 1 and 2 that read or write an entry
wait until then, about 512 core cycles after the core reset.

Configuration
-------------

A configuration frame (TYPE ``FE``) from the fabric carries commands in its payload, one
per 64-bit beat:

=========  ======================================
Bits       Field
=========  ======================================
[63]       1 write, 0 read
[47:32]    address: space [15:12], offset [11:0]
[31:0]     write data
=========  ======================================

The commands are carried out in order. The answer is a frame with the request's header,
``D_ID`` and ``S_ID`` swapped, and one beat for each command: bit 63 as sent, bit 62 set
for an error, the address, and the read data (for a write, the data written), with
other bits 0. Its prefix has SOFi3, EOFt, the length of the request, the arrival tick
from the request's prefix, and every other status field 0 (VL and sync bit included).
An access to a domain that is in reset, a refused write or an unknown address completes
at once with the error bit set.

======  ===============================  =========
Space   Contents                         Domain
======  ===============================  =========
0       control and status registers     core
1       ``POL_PARAM``, offset 2v+h       core
2       ``POL_STATE``, offset 2v+h       core
3       shadow schedule, offset 2e+h     core
4       receive registers                rx
5       transmit registers               tx
6       time registers                   time
======  ===============================  =========

In spaces 1 to 3, ``h`` = 0 is bits [31:0] and ``h`` = 1 bits [63:32] of entry ``v``
or ``e``. A write of ``h`` = 0 is held and written with the next write of ``h`` = 1 in
that space, into that write's entry. A read returns the entry's current contents.

Space 0 (core):

=======  ===================  ===  ==========  =============================================
Offset   Name                 R/W  Reset       Function
=======  ===================  ===  ==========  =============================================
0x000    ``ID``               R    0x46430001  block identification
0x001    ``CTRL``             W    0           [0] link reset, [1] ``SWAP``; self-clearing,
                                               reads 0
0x002    ``STATUS``           R    n/a         [0] ``link_up``, [1] active table (0 A, 1 B),
                                               [2] swap pending, [3] rx in reset,
                                               [4] tx in reset
0x003    ``BB_CREDIT``        RW   3           [3:0] link credit after a link reset
0x004    ``CFG_QID``          RW   0           [4:0] qid of configuration answers
0x005    ``CYCLE_TICKS``      RW   100000      [23:0] schedule cycle length
0x006    ``SCHED_COUNT``      RW   0           [9:0] entries in the shadow table, at most
                                               512 (a larger value acts as 512), taken as
                                               the active table's count at a swap
0x007    ``GUARD_WORDS``      RW   24          [7:0]
0x008    ``FULL_TIMEOUT``     RW   65536       [23:0] core cycles, 0 discards as soon as
                                               the buffer is full
0x010+q  ``IDLE_SLOPE_q``     RW   0           [15:0] slope, [16] shaper on
0x040    ``FAB_IN_FRAMES``    R    0           frames taken into queues
0x041    ``FAB_IN_CUT``       R    0
0x042    ``FAB_IN_DISCARDS``  R    0
0x043    ``FAB_OUT_FRAMES``   R    0           data frames sent to the crossbar
0x044    ``POL_PASSES``       R    0
0x045    ``POL_DROPS``        R    0
0x046    ``CFG_FRAMES``       R    0           configuration frames whose answer has been
                                               sent whole, cut requests not included
0x047    ``TX_FEED_FRAMES``   R    0           frames moved to the elastic buffer
0x048    ``TX_ABANDONED``     R    0           frames abandoned by a transmit stop
=======  ===================  ===  ==========  =============================================

Space 4 (rx), read only, cleared by a core reset and kept over an rx stop:

=======  ======================  ==========================================================
Offset   Name                    Function
=======  ======================  ==========================================================
0        ``RX_FRAMES``           frames stored in the ingress buffer
1        ``RX_CRC_ERRORS``
2        ``RX_CODE_ERRORS``
3        ``RX_FORMAT_ERRORS``
4        ``RX_OVERFLOWS``
5        ``RX_RRDY``
6        ``RX_LR``               link resets started by the far end (three LR seen)
7        ``RX_LOST``             frames cut by an rx stop, and SOF words taken while the rx
                                 working half is in reset outside a core stop's window
=======  ======================  ==========================================================

Space 5 (tx), read only:

=======  ======================  ==========================================================
Offset   Name                    Function
=======  ======================  ==========================================================
0        ``TX_FRAMES``           frames started on the wire, those ended with EOFa included
1        ``TX_ABORTS``           frames ended with EOFa
2        ``TX_RRDY``
3        ``TX_SYNC``
=======  ======================  ==========================================================

Space 6 (time), read only: 0 local time [31:0], 1 local time [63:32] (taken with the
read of offset 0), 2 tick, 3 ``TIME_RECORDS_LOST``, 4 ``CORE_LOST`` (frames lost at a
core stop, see Core stop count), 5 ``TX_LOST`` (frames cut by a transmit stop), 6 stop
count of each domain ([7:0] rx, [15:8] tx, [23:16] core); read and write: 8
``TX_TS_LEAD`` (ns, reset 0).

``CORE_LOST`` has its address, width and reset in every release. Release 2.0 counts every
frame of the Core stop count, the frames that the far end sends during the stop included, and
adds those in a second step of each stop, one cycle after the link comes up. Release 1.3 does
the same, but counts a frame cut by an rx stop only when the cut falls at edge R-2 to R, and no
frame whose SOF word was taken while the rx working half was in reset before edge R-2.
Releases 1.1 and
1.2 count every frame of the Core stop count of release 1.3 but those that the far end sends,
and 1.2 changes no register. Release 1.0
also left out a received frame still arriving at the stop or committed after edge F+4, a frame
cut by an rx stop at the freeze, and a configuration request whose answer was not sent whole.
The ``ID`` register is the same in every release.

Latency
-------

These bounds hold at the ports and are what the testbench measures. Each includes the
internal limit named with it.

* Policing: the prefix beat of a passed frame leaves on ``fab_out`` at most 36 core
  cycles after the frame's EOF word is at ``rx_data``, while ``fab_out`` is idle and holds
  credit. This is 6 core cycles to commit the frame on the rx side, 3 to synchronize the
  count, 3 to read the frame's first line, up to 3 to the next lookup slot, 11 for the
  lookup, whose decision comes before the last header word is read (within the limit of
  8 core cycles from that read), and 3 to the port register, plus a margin of 7.
* Schedule: when a gate opens at tick ``T`` (``cycle start + OFFSET``), a minimum frame
  waiting in that queue on an idle link sends its SOF on ``tx_data`` no earlier than the
  ``time_clk`` edge that starts tick ``T`` and at most 40 ``tx_clk`` cycles after it. This
  includes the limit of 4 core cycles from the tick to the queue's eligibility flag.
* Guard band: the EOF of every frame leaves ``tx_data`` before the ``time_clk`` edge that
  starts the tick at which its gate closes.

Requests that meet
------------------

=============================================  ===============================================
Requests                                       Outcome
=============================================  ===============================================
fabric write and transmit read of one bank     the write goes first, the read waits one cycle
descriptor write (enqueue) and read (dequeue)  the write goes first
``POL_STATE`` read, write and configuration    fixed slots: read in slot 1, write in slot 3,
                                               configuration in slot 2 of the 4-cycle grid; a
                                               frame's state write is seen by the next frame
``POL_PARAM`` read and configuration write     configuration in slot 2; a write is seen by
                                               every decision whose slot 0 read follows it
``POL_STATE`` configuration write and a        a configuration write (the write of h = 1) in
decision of that VL                            a slot 2 between the decision's state read and
                                               its state write stands; the decision keeps its
                                               outcome, its state write is dropped, and the
                                               next decision reads the written state
back-to-back frames of one VL                  the second decision takes the first one's new
                                               state (bypass), unless a configuration write of
                                               the entry came between their two reads
shadow write while a swap is pending           refused with an error
schedule swap and a cycle start                the swap takes effect at that start if it was
                                               written 4 core cycles or more before it
configuration response and a data frame        whichever frame is first complete at a frame
to the crossbar                                boundary goes first, data on a tie
selection and a gate closing in one cycle      the registered flag decides
R_RDY received during a link reset             ignored, the credit is reloaded at the end
=============================================  ===============================================

Resets
------

=================  ================  ===============================  =====================
Cause              Source            Domains reset                    Minimum length
=================  ================  ===============================  =====================
power-on           ``por_n`` low     every domain                     8 ``time_clk`` cycles
PCS loss of sync   ``rx_los`` high   rx                               8 ``time_clk`` cycles
port disable       ``port_en`` low   core, and the partner halves     8 ``time_clk`` cycles
link reset         LR received or    tx, link credit state            n/a
                   ``CTRL[0]``
=================  ================  ===============================  =====================

An input shorter than its minimum length may be missed. Once taken, every domain reset
is held for at least 64 ``time_clk`` cycles (64 cycles of any domain clock), which
clears every synchronizer, pipeline and handshake. The synchronizers of the tick count
into the receive side have no reset, so a SOF taken in the first cycle after an rx reset
ends takes the current tick.

Except at power-on, a running domain is first made idle, then reset: the reset
controller asks the domain to stop, the domain drops its SRAM enables and port outputs
in one clock cycle (tx: after the SOF and EOFa of a sync frame whose time was asked for)
and acknowledges, then its reset is asserted and its root clock gate
(core, tx) is closed. A domain whose clock has stopped (rx) is reset after 64
``time_clk`` cycles without an acknowledge. Restart opens the gate, waits 16 cycles,
releases the domain's reset, then releases the partner halves, then runs a link reset.

What each reset does alone:

* rx: frames committed to the ingress buffer are kept and later delivered. The frame
  being received is lost and counted in ``RX_LOST``, and also in ``CORE_LOST`` at a port
  disable that comes before an answer has shown that count (see Core stop count). This
  includes a frame whose SOF the block has taken when ``rx_clk`` stops, which is counted
  at the third rising edge after the clock runs again. The
  block takes receive words only at rising edges of ``rx_clk``, so a SOF that the PCS
  presents after the last rising edge before the clock stops is not taken and not counted.
  The rx counters are kept. A frame stored in the ingress buffer, or dropped there for
  lack of room, as ``rx_clk`` stops is counted in ``RX_FRAMES`` or ``RX_OVERFLOWS`` once the
  clock runs again.
* core: ``fab_ready`` falls and the receive side stops taking frames. Every frame lost
  with the core is counted in ``CORE_LOST``, as the core stop count below defines. These
  are the frames held in the ingress buffer, beat buffer, frame buffer and elastic buffer,
  the frame still being received, and the configuration requests not yet answered in
  full. The transmit side ends the frame on the wire at once with EOFa, so that frame is
  counted here too. All core registers return to reset values.
* tx: the frame on the wire ends with EOFa (``TX_LOST``), the frame being moved into the
  elastic buffer is abandoned (``TX_ABANDONED``) and its pages freed. A frame that lies
  whole in the elastic buffer and has not started is abandoned and counted in
  ``TX_ABANDONED`` as well. A sync frame whose time was asked for has started, so it ends
  with EOFa and counts in ``TX_LOST``. A frame cut on the wire while it is still being moved counts
  in both. Queued frames are kept.
* link reset: the block sends LR (it starts) or LRR (it answers), sends no frame and no
  R_RDY until the protocol completes, and reloads the link credit (see Output queues). A
  sync frame whose time was asked for before the link reset sends its SOF and EOFa before
  the first LR or LRR. It
  completes the protocol only when the ingress buffer has room for three maximum frames,
  and drops every R_RDY still owed from before. A link reset runs after every restart of
  rx, tx or core.

No port accepts a transfer while the logic behind it is in reset: ``fab_ready`` and
``fab_in_credit`` stay low, ``fab_out_valid`` stays low, and ``tx_data`` carries Idles or
the link reset sequence. A transfer offered in the first cycle after a reset ends is
handled as in any other cycle.

Core stop count
~~~~~~~~~~~~~~~

Edges here are rising ``core_clk`` edges, and F is the edge at which ``fab_ready`` falls.
F is the third ``core_clk`` edge after the third ``time_clk`` edge that samples ``port_en``
low. R is the second rising ``rx_clk`` edge after edge F-1, and R-3 is the third rising
``rx_clk`` edge before R.

The receive side freezes at edge R. A frame is received only if its SOF word is taken at
edge R-3 or earlier, and it is committed or dropped only if its EOF word, or a SOF word that
cuts it, is taken by then as well. A frame that starts later is neither counted nor
delivered, and neither is any frame that the far end sends from then until the link reset
after the restart, since the receive side takes no frame while it is frozen or in reset.
A frame that ends later is not committed and makes no receive record.

``CORE_LOST`` rises by the number of frames listed below. The core takes the count when it
acknowledges the stop. That edge is internal, F+8 while ``rx_clk`` runs and F+32 at the
latest, and which frames count does not depend on it.

* A received frame whose SOF word was taken by edge R-3, unless it was dropped on receive
  (see Receive), its last beat left on ``fab_out`` by edge F-1, or policing dropped it and
  the read passed over it by edge F-1. This includes the frame still arriving at the stop
  and every frame committed after edge F. A frame whose EOF word comes after edge R-3 is
  counted whatever its content.
* A frame to a queue whose last beat has been taken and that has not been sent whole on
  ``tx_data``. This includes the frame that the stop ends with EOFa.
* A partial frame to a queue, which the crossbar drops when ``fab_ready`` falls, if the
  credit for its first beat was launched at edge F-2 or earlier. Its first beat is then
  in the frame buffer.
* A configuration frame, or a frame discarded for its qid or for being a single beat,
  whose last beat has been taken and whose first beat had no credit launched by edge F-1.
  Such a frame is still waiting in the beat buffer.
* A configuration request whose first beat had a credit launched by edge F-1 and whose
  answer had not sent its last beat on ``fab_out`` by edge F-1, whether the answer had
  started or not. This includes a request that the crossbar had not yet sent whole.

A beat is taken at every edge at which it is offered while ``fab_ready`` is high, edge F
included. No other frame is counted.

The read passes over a dropped frame at the first edge at which its decision has come and
the body reads of the frames received before it have all been issued. Those reads are
issued before the frames' last beats leave on ``fab_out``. The decision comes at most 26
core cycles after the frame's EOF word is at ``rx_data`` while fewer than four decided
frames wait for their reads, and the read passes over the frame at most two edges later. A
dropped frame is therefore passed over by edge F-1 if its EOF word came 28 cycles before and
every frame ahead of it has sent its last beat by then.
It is not passed over if its decision or a frame ahead of it is still waiting at edge F-1.
The ports do not show the edge between those two cases, so a count that holds such a frame
or leaves it out both meet the rule.

If ``rx_clk`` stops before edge R, which it does only with ``rx_los`` high, R is the last
rising edge that it makes instead. The receive side then gives no answer, and the core
takes the count at edge F+32. This holds while a stopped ``rx_clk`` stays stopped until
the core reset. The rule does not cover a stopped ``rx_clk`` that starts again during the
stop. The frame open at its stop and a frame whose EOF word was taken at one of its last
three edges may then be counted or not, and a restart in the last few core cycles before
edge F+32 can leave one of them out.

Every frame counted in ``RX_LOST`` counts here as well, unless an answer to a read of
``RX_LOST`` that the receive side took after the count rose has sent its last beat on ``fab_out``
by edge F-1. These are the frames that an rx stop or a reset of the rx working half cuts (the
frame open in the ingress buffer and a frame whose SOF word the block took before the reset but
that had not reached the ingress buffer), and the frames whose SOF word the block takes while the
rx working half is in reset outside a core stop's window. An answer that ends with the error bit
shows nothing. The core reset clears ``RX_LOST``, so software that reads ``RX_LOST`` before a
port disable and ``CORE_LOST`` after it sees each such frame once, whatever the timing of the
stops and reads. The core keeps the number of such frames not yet shown in 8 bits, which
wraps after 256 frames with no such answer between them. A far end that keeps to its credit
sends at most three frames into one reset of the rx working half. A SOF word counts in
``RX_LOST`` at the third rising ``rx_clk`` edge after it was taken, and where a cut in the
ingress buffer counts at the same edge, the core's count takes the second step one edge later.
An ``rx_clk`` that stops before either edge and stays stopped until the core reset leaves that
frame out. An rx stop that meets a core stop
cuts the open frame at the third rising ``rx_clk`` edge after the third ``time_clk`` edge that
samples ``rx_los`` high, and ``RX_LOST`` rises at the next ``rx_clk`` edge. A cut after edge R
does not happen, since the frozen receive side keeps the frame open and it is counted as the
frame still arriving.

The rule is exact at the RTL. In silicon the synchronizers of ``port_en`` and of the stop
into the receive side can resolve one cycle later when two edges nearly meet, which moves
F or R by one edge.

Frames sent during the stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 also counts the frames that the far end sends while the receive side is frozen or
in reset. From edge R-2 on, every SOF word that the block takes at the PCS inputs and that the
receive side does not take as the start of a frame counts once in ``CORE_LOST``, until the link
comes up after the restart. These are the SOF words taken from edge R-2 until the rx partner
half leaves its reset, one wake period after the core reset ends, and any SOF word in the first
rx_clk edges after that release that the receive side misses. A SOF word is a valid SOF ordered
set as Receive defines it, and it counts whatever follows it, so a frame that is cut short or has
a bad CRC counts too. No other word counts.

* The count of these frames is held on rx_clk and added to ``CORE_LOST`` at the ``time_clk``
  edge after the one at which the link comes up after the restart. The core's count of the stop
  is still added at its acknowledge. The held count is cleared in the next cycle.
* A core stop that begins before the link has come up adds its frames to the same held count,
  which is added once, after the link comes up after the last restart. If the link does not come
  up, the count stays held.
* From edge R until the link comes up the far end can send only on the credit that it held at
  edge R, since the block sends no R_RDY for a frame that it does not take and the link reset
  drops every R_RDY still owed. That credit is at most three frames, and the held count has
  4 bits. It wraps at 16 frames, which a far end reaches only by breaking the credit rule, or
  where a second stop falls after the far end's side of a link reset has completed and before
  the block's side has, so that the far end holds new credit in the same window.
* A loss of sync inside the window resets the rx working half, and a SOF word that the PCS still
  presents then counts here, not in ``RX_LOST``. Outside a core stop's window such a SOF word
  counts in ``RX_LOST``, and in ``CORE_LOST`` as Core stop count says. Both counts judge a word
  at the third rising ``rx_clk`` edge after it is taken, so with the rx working half in reset
  the words taken from edge R-2 on count here and those taken before count in ``RX_LOST``.
* The window opens at the first rx_clk edge after edge R. If rx_clk makes no edge after edge R
  until the core reset, the window of that stop does not open: the SOF words at edges R-2 to R are
  lost without a count, and those that the PCS presents while the rx working half is still in
  reset after the restart count in ``RX_LOST``. A stopped rx_clk takes no word, so it counts
  nothing.
* A port disable is what starts a core stop. An FC link reset alone (LR received or
  ``CTRL[0]``) stops no receive path, so it loses no frame and counts nothing here.

Link reset protocol
~~~~~~~~~~~~~~~~~~~

A side that starts sends LR until it has seen three LRR, then sends Idle until it has
seen three Idles; the link is then up. A side that sees three LR sends LRR until it has
seen three Idles, then sends Idle; the link is then up. In both roles, the side sends
LRR or its first Idle only while its ingress buffer has room for three maximum frames.
