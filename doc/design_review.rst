Design review
=============

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the fix in the specification and the test
or run that covers it. A row whose last column says open has no test yet. Rows P1 onwards
come from the layout and from the stop/restart work after the review. Rows F1 onwards come
from a review of the floorplan for the outline at RTL freeze, before its first placement. The
L rows are limits of the design that the specification now states as rules, since the RTL is
frozen. Rows E1 onwards come from a review of the core stop count of release 1.1, made on its
rule before the ECO was applied to the layout. Rows C1 onwards come from a review of the first
spare cell plan of release 1.2, given only the requirements, the specification and that plan. Rows M1 onwards come from a
review of the release 1.3 change (the frames sent during a core stop), given the requirements,
the specification change, the RTL patch and the mapping onto spare cells. Rows G1 onwards come
from a review of the clock gating plan of release 2.0, given the requirements, the specification
and the plan as the first 2.0 layout built it. Rows S1 onwards come from a review of the release
2.0 count of SOF words taken while the rx working half is in reset, given the requirements, the
specification change and the RTL patch, and rows S1 and S2 were seen in simulation.

========  ===========================================  ========  ===========================================  =====================
Case      Failing case                                 Severity  Fix                                          Covered by
========  ===========================================  ========  ===========================================  =====================
R1        The commit pointer moved a whole frame at    high      Every crossing Gray value steps at most      Gray single-step assertions at every source, in every bench run
          EOF, so the core could decode a pointer                once per source cycle: a count of committed
          between two of its bits and read words                 frames crosses, freed space returns in
          not yet written                                        lines, with an assertion at each source
R2        Reset registers on the chains cleared whole  high      Every driver of an asynchronous reset is     scan shift bench (resets toggled while shifting)
          regions while shifting                                 forced inactive by ``test_mode``
R3        A core or rx stop left the credit loops      high      ``fab_ready``, credits reloaded at its       ``resets``; ``stop_restart``
          inconsistent (fabric credits lost, link                rise, an R_RDY for every received frame,
          credit reloaded above 3)                               a link reset after every restart
R4        A partner-half reset cut frames that had     high      Committed ingress frames survive an rx       ``resets``, ``errors``; ``stop_restart``
          passed their checks, and a misframed frame             stop, the elastic buffer's core half
          left with a good CRC                                   abandons its frame, cut frames end in EOFa,
                                                                 cut fabric frames are discarded and counted
R5        A configuration read of a stopped domain     high      An access to a domain in reset completes at  ``config``
          never completed and blocked the fabric                 once with the error bit
R6        With fixed policer slots a frame could be    high      Keep the global 4-cycle grid and start the   ``policing``
          decided at cycle 9                                     lookup from the status and header word 0
R7        The status word cost a cycle per frame at    medium    128-bit ingress reads, the next frame read   ``workload`` (64.00 both ways)
          the fabric (63.88 bits per cycle)                      and policed while the current one streams,
                                                                 status as the prefix beat
R8        Tick synchronizer latency put a schedule     high      Compare with the tick plus a fixed lead,     ``schedule``; walker unit test over 40 phases
          edge 5 to 7 core cycles from eligibility               predict the cycle start, count from the
                                                                 time-base tick
R9        The core outline was too small for the       medium    Core sized from the trial synthesis at 62%,  floorplan check; at RTL freeze the outline holds 62.5%, die 5.2173 mm2 (run r19)
          cells and the spine                                    die under 7 mm2
R10       A frame selected under the guard band        high      A new selection only when the previous       ``schedule``, 12 seeds
          reached the wire a backlog later and                   frame is within a set number of words of
          ended after its window                                 the wire, and the guard band adds it
R11       R_RDY blocked by long transmitted frames     high      R_RDY first in every gap; the receive line   ``workload`` (100% both ways)
          (8.3% of line rate)                                    rate condition is stated; workload runs
                                                                 minimum frames both ways
R12       The status did not fit a word, and           medium    64-bit status carried as the prefix beat     ``delimiters``
          delimiters were lost across the crossbar
S1        A master time correction never reached the   high      Each cycle starts at the tick of the latest  ``schedule`` (correction case)
          schedule, because the walker predicted                 cycle-start event seen
          each start from the previous prediction
S2        A reset arriving near a running clock edge   high      A running domain is made idle synchronously  stop-before-reset assertions in fabric_out and ingress_buf; ``stop_restart`` sweeps
          could let the crossbar take a corrupted                and acknowledges before its reset; only a
          frame, or overwrite a committed ingress                stopped rx clock is reset without it
          frame
S3        A core restart reloaded or lost the          high      A link reset runs after every core restart   ``resets``
          transmit link credit                                   too, and no frame is selected until it ends
S4        One unplugged cable filled the frame buffer  high      After ``FULL_TIMEOUT`` of a full buffer,     ``errors``, ``buffers``
          and blocked the fabric and the                         whole data frames are discarded and
          configuration path                                     counted, configuration frames still taken
S5        A link reset granted three credits while     high      The link reset completes only with room for  ``buffers``
          kept frames filled the ingress buffer                  three maximum frames; owed R_RDYs from
                                                                 before it are dropped
T1        On an idle link the SOF waits until 128      high      Wire time W + 19 + max(GUARD_WORDS,          ``schedule``, 12 seeds
          words of the frame are in the elastic                  min(W, 128) + 4) ticks, judged at the
          buffer, so a frame of more than 28 words               selection edge
          could end after its window
T2        A link reset started by an rx stop cut the   high      The frame on the wire finishes; only a tx    ``stop_restart``
          frame on the transmit wire, a loss in a                stop or a core flush cuts it
          running domain
P1        With ``scan_clk`` on the north edge, the     high      ``scan_clk`` enters beside ``core_clk`` on   ``make clock-check`` in ``shift``
          trunk to the core root mux alone is about              the east edge, with a buffered trunk to the  (run r13)
          3.5 mm against the 3.0 ns core insertion               four root muxes
          limit in ``shift``
F1        Row U of three macros cut the buffer and     high      U holds FB3 and FB2 only, flush west with a  global route of run r19 without overflow
          transmit bands apart: no upright wire                  120 um channel, and the bands meet over 930
          crosses an SRAM (Metal1 to Metal3 blocked,             um east of it; SCHED_B moves to the east
          no clear Metal4 track), and its 142 um end             end of row T, under SCHED_A
          channels carry about 1120 tracks against
          about 1420 nets between the bands
F2        In ``shift`` all sinks of the four trees     high      The clock check judges them together, and    ``make clock-check`` in ``shift``, run r19
          are one domain; on run r18 they spread                 each branch of the scan trunk can end in a
          0.825 ns (tx latest 2.508 ns, core SRAM                chain of buffers before its root mux that
          clocks 1.683 ns) against 0.6 ns                        holds it back
F3        A read-capture strip as long as its macro    medium    Each strip is cut into segments about 100    setup at the slow corner, run r19
          lets a capture register stand up to 760 um             um long, and each register goes to the
          sideways of its pin                                    segment over its pin
F4        The receive band minimum took its height     medium    The minimum comes from the transmit band,    ``FLW-0904`` densities, run r19
          from the buffer band, which also holds the             and the window width is taken out of the
          time window, so the densities were 36%, 43%            buffer band
          and 52%
F5        The west pin stretch ran up to the time      medium    The PCS pins and the strip end at row U's    floorplan check, run r19
          window, 600 um above the PCS port strip                halo
F6        The core of the plan was not on the site     low       The core corners lie on the site grid: 5578  floorplan check, run r19
          grid, so the flow took 505 rows and 5577               sites, 506 rows
          sites (5.110 mm2)
F7        The time window and the port strips          low       The window starts above row U's capture      ``FLW-0908``, ``FLW-0909``, run r19
          overlapped the read-capture strips of                  strip and the port strips stop 25 um clear
          SCHED_B, ING0 and FB0                                  of the edge rows' strips
L1        The frame on the wire at a core stop can be  low       The count is taken after edge F+7 of the     ``stop_restart``: exact count at every core stop, 12 stops stepped across a transmit EOF and a receive commit
          counted one off in ``CORE_LOST`` if it ends            ``fab_ready`` fall. The frame on
          or runs dry within a few cycles of the stop            ``tx_data`` counts unless it ended whole, a
                                                                 received frame once its commit reaches the
                                                                 core by F+4, and one still arriving is lost
                                                                 without a count
L2        A discarded or configuration frame in the    low       Stated as counted while it waits whole in    ``stop_restart``: a stop with a configuration frame and a frame to queue 31 in the beat buffer
          crossbar beat buffer at a core stop counts             the beat buffer, that is while its first
          in ``CORE_LOST``                                       beat has no credit by F-1
E1        An rx stop that cuts the open frame one      high      A cut at edge R-2, R-1 or R is held in the   ``stop_restart`` (rx stop meeting a core stop); ``late_cut``, ``read_cut`` and ``reset_sof`` (release 2.0)
          ``rx_clk`` edge before the freeze counts it            receive side and counted in ``CORE_LOST``
          in ``RX_LOST`` alone, which the core reset             too. Release 2.0 counts every frame of
          then clears, so the frame is counted                   ``RX_LOST`` there until an answer of a read
          nowhere                                                of ``RX_LOST`` taken after it has left on
                                                                 ``fab_out``
E2        Frames that the far end sends from edge R    medium    Stated: the frozen or reset receive side     ``stop_restart`` (release 1.3: frames sent in every core stop and counted exactly)
          until the link reset after the restart are             takes no frame, so none is counted or
          neither counted nor delivered                          delivered. While ``rx_clk`` runs, a count
                                                                 on ``rx_clk`` under the keep reset could
                                                                 take them, and release 1.2 places spares
                                                                 for that change; only a stopped ``rx_clk``
                                                                 leaves them beyond any logic
E3        A frame dropped by policing leaves the       medium    The rule says when the read passes over a    ``stop_restart``: exact stops either side of the window, either count accepted inside it
          count when the read passes over it, not at             dropped frame, and that both counts meet it
          its decision, and the ports do not show                where the ports cannot tell
          that edge
E4        A SOF at edge R-2 that would cut an open     medium    Stated: a frame is dropped on receive only   ``stop_restart`` (SOF swept from R-4 to R)
          frame does not drop it in the frozen                   by an EOF or SOF word taken by R-3
          writer, so the rule miscounted it
E5        A stopped ``rx_clk`` that starts again       medium    Stated as outside the rule: the open frame   none, a listed limit of release 1.1
          during the stop can commit or open a                   and one ending at the last three edges may
          frame after the count is taken                         be counted or not, and one can be missed
E6        "F+8 at the nominal rate" suggested a rate   low       The ack edge is internal, F+8 while          none, wording
          dependence that the design does not have               ``rx_clk`` runs
E7        Frames ending after the freeze and the       low       Frames that end after the freeze still owe   ``workload``, ``buffers`` (R_RDY checks)
          R_RDY rule of Buffer-to-buffer credit                  their R_RDY, as in release 1.0
          disagreed
C1        The receive side of the planned change       high      Three flops a cluster, and three of the      spare check (cluster places and mix); no trial of the whole change
          needs at least 5 flops, and the first plan             five rx clusters beside rx_frame (9 flops,
          gave each cluster 2 and placed the three rx            30 gates), with a cell budget of the change
          clusters farthest first, 760 to 900 um                 in the plan
          apart, so the count would have spanned them
          all
C2        A 4-bit add into a wide core count needs     high      CORE_LOST is kept on time_clk in the reset   none until that change is made
          many XOR cells, up to ten clusters of them             controller, so the held count joins its
                                                                 existing adder at a later event: 3 flops
                                                                 and 10 gates in the time clusters
C3        The start-of-frame term is dead while the    high      10 gates budgeted for the decode, which the  none until that change is made; its bench must send frames during a port disable, a link reset and a freeze
          receive side is in reset, and a decode at              three rx clusters beside rx_frame hold
          the PCS inputs costs about 10 gates and 11
          taps
C4        A straight-line reach ignores the macro      high      Core clusters on the centre lines of the     spare check (path reach on a 5 um grid)
          rows, which no wire crosses below Metal5,              three bands, and reach measured as a path
          and grid rows fell outside the bands                   round the macros
C5        The reach margins were not derived, the two  medium    One definition in both files, margins from   spare check
          forms of the plan defined reach                        the end channels, every cell of a cluster
          differently, and nothing bounded a                     within 80 um of its centre
          cluster's spread
C6        A used spare flop needs a clock tree net     medium    The check prints for each cluster the        spare check (printed, not judged); the trial clocks no spare flop
          with room, and a leaf at 8 loads needs a               nearest tree net of its domain with room; a
          buffer, which moves skew and hold                      fix that clocks a spare reruns the clock
                                                                 check and timing
C7        Spare flops stand on no scan chain, and a    medium    Stated in the plan; the chains of 1.2 are    scan shift bench on the 1.2 routed netlist (CI)
          flop that a fix uses stays off them                    those of 1.1
C8        Spare flops with tied clocks could read as   medium    Clock, reset and scan pins tied low,         sign-off of fc_port_eco2 (clocks, constrained, crossings, equiv)
          unclocked or unconstrained registers, or as            outputs open, so they drive nothing
          unmatched in the equivalence proof
M1        A loss of sync during a port disable keeps   high      Inside the far window the SOF cut term of    the M1 testbench (four cases) on the 1.3 and 2.0 RTL and netlists
          the rx working half in reset after the core            RX_LOST is held off (running_q OR the
          restart, and a SOF word that the PCS                   window), so the far count alone takes such
          presents then counted in the far count and             a word; the rule says so
          in RX_LOST as a SOF cut, twice for one
          frame
M2        The partner reset clears the freeze level    medium    A delayed copy of the freeze, cleared only   none, no simulation with delays was run
          and the receive decode through two trees,              with the count, holds the taken term low in
          so with a SOF in the last delay stage the              the cycle of the reset, so the missed term
          missed term could pulse and drop or corrupt            cannot change then
          one count
M3        If rx_clk makes no edge after edge R, the    medium    Stated in the rule: the window opens at the  ``stop_restart`` (rx_clk stop sweep, 0 or 1 accepted)
          window never opens: SOF words at R-2 to R              first rx_clk edge after R, and without one
          count nowhere and those after the restart              the stop's far frames are lost without a
          go to RX_LOST                                          count
M4        The far count's clear was released           medium    The clear passes a reset_sync on rx_clk;     sign-off of fc_port_eco3 (crossings, slack recovery and removal)
          asynchronously to rx_clk, against the rule             both crossings are declared (qualified held
          that every domain releases its reset on its            data, and a reset)
          own clock, and the two new crossings were
          not declared
M5        A second core stop after the far end's side  low       Stated in the rule: the count is 4 bits and  none, a listed limit of release 1.3
          of a link reset has completed, and before              wraps at 16, which needs such a sequence or
          the block's side has, gives the far end new            a far end that breaks the credit rule
          credit inside one window, so the bound of
          BB_CREDIT frames can be exceeded
M6        The register map said nothing of the second  low       The register map names the release that      wording
          step of CORE_LOST, and the ID register                 counts these frames and says that ID is the
          cannot tell release 1.3 from 1.2                       same in every release
G1        Synthesized alone, ``time_base`` took the    medium    The registers that take held data from       crossings check of the 2.0 sign-off (21
          core's held address (``time_addr_q``,                  another domain keep their enable             entries, none to a gate enable)
          ``time_write_q``) into the enables of 8                multiplexer (``REV2_UNITS``, last field),
          gates of ``lead_q`` and ``time_high_q``, so            and the time domain is left ungated
          the crossing ended at a clock gate enable
G2        The tree builder put a buffer of its own     high      Each gate is placed among its flops before   clock check on the routed 2.0 layout
          behind 1,210 of 1,222 gates, so gated                  the tree, its levels above the register      (slow, typical and fast, both modes)
          flops were one or two levels deeper than               nets are routed wide, the rx, tx and time
          ungated ones: core skew 0.826 ns, time                 domains stay ungated, and the scan trunk is
          0.686 ns, scan insertion 3.210 ns and skew             balanced again; the buffer behind a gate
          1.092 ns in ``shift``                                  stays, since the kit's gate has one drive
                                                                 strength
G3        The mean core arrival at the ``fab_`` port   high      open: the port registers keep their enable   ``scripts/check_port_arrival.py`` on the
          registers rose to 2.125, 1.370 and 0.928 ns            multiplexer, but the tree balances them to   2.0 sign-off, listed in ``signoff/pending``
          (slow, typical, fast), 0.15 to 0.34 ns past            the gated banks one buffer deeper, so the
          release 1.3, so the chip's crossbar budgets            arrival stays 0.166 to 0.347 ns late on
          would no longer hold                                   the mended layout (run r27)
G4        The release 1.2 spare plan placed into the   medium    The 2.0 plan keeps count, mix, lines and     spare check on the final 2.0 layout
          2.0 layout leaves rx and tx cells 930 and              reach, and places every rx cluster
          760 um from a spare flop of their region               farthest first, since the far count that
          (limits 500 and 560 um)                                three of them stood beside is now logic
S1        A SOF word taken at edge R-2 or R-1 while a  high      The SOF cut and the far count judge each     ``far_edge`` (SOF from R-4 to R+9)
          loss of sync holds the rx working half in              word at the same edge, three edges after it
          reset counted in RX_LOST, and so in the                is taken, with the same window, so a word
          core's count, and in the count of frames               counts in one of them
          sent during the stop: twice in CORE_LOST
S2        A SOF word taken at the edge that releases   high      A word counts only if the decode did not     ``release_sof`` (SOF at the release edge
          the rx working half was received and also              pass it on, which the SOF cut reads from     and the two after it)
          counted in RX_LOST, so a port disable                  the decode's own output
          counted a delivered frame in CORE_LOST
S3        A SOF word taken in the reset counts three   low       Stated in Core stop count with the other     wording
          rx_clk edges later, and where a cut in the             limits of a stopped rx_clk
          ingress buffer counts at the same edge the
          core's count takes the second step an edge
          later, so an rx_clk that stops in those
          edges and stays stopped until the core
          reset leaves the frame out
S4        A far end that keeps sending into a long     medium    Stated: a far end that keeps to its credit   wording
          reset of the rx working half wraps the                 sends at most three frames into one reset,
          core's 8-bit count of frames not yet shown             so the wrap needs 86 resets with no answer
                                                                 between them
S5        A SOF word counted by the far count between  low       open: found by reasoning, not simulated;     open
          the time_clk edge that adds the count to               the window would have to stay open for the
          CORE_LOST and the clear of the count is                far count's lag
          lost, if a loss of sync resets the rx
          working half just as the link comes up
========  ===========================================  ========  ===========================================  =====================
