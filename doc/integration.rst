Integration notes
=================

These notes are for the chip team that places eight copies of ``fc_port`` around the
crossbar. The port behaviour is in *Interface and register specification*. What follows
is what the chip and the crossbar must do for the block to work as specified.

Crossbar
--------

* The crossbar holds 32 beat credits for each port once that port's ``fab_ready`` is
  high, and sends a beat to the port only with a credit. It reloads 32 credits at each
  rise of ``fab_ready``.
* The port holds 32 credits of the crossbar's input to it, reloaded at each rise of
  ``fab_ready``. The crossbar pulses ``fab_out_credit`` once for each beat it has freed.
* When ``fab_ready`` falls the crossbar discards any partial frame that it received from
  the port and sends nothing more to it until ``fab_ready`` rises again.
* The crossbar routes a frame by the ``D_ID`` in its first header word and delivers it to
  the destination port with ``fab_in_qid`` equal to the ``fab_out_qid`` that the source
  port gave. It carries the prefix beat unchanged.
* Configuration frames (TYPE ``FE``) reach the port on ``fab_in`` and the answers leave
  on ``fab_out`` with qid ``CFG_QID``. The crossbar routes the answer by its ``D_ID``,
  which is the request's ``S_ID``.
* A crossbar that runs a port's output frames in order must expect that a port whose
  frame buffer has been full for ``FULL_TIMEOUT`` core cycles discards whole data frames
  until it has room again.

Timing at the boundary
----------------------

* The crossbar's budgets of 5.1 ns in and out count from this block's mean core clock
  arrival at its registers, so the chip's core clock tree must give the crossbar's
  registers the same insertion delay as this block's (at most 3.0 ns). The block's mean
  core clock arrival at its registers is 1.745 ns at the slow corner, 1.123 ns typical and
  0.768 ns fast (sign-off of run r18).
* The PCS budgets (3.8 ns) and the sync master's (4.5 ns) count from the clock pins.
* ``por_n``, ``port_en`` and ``rx_los`` are asynchronous. Each must stay at its new level
  for at least 8 ``time_clk`` cycles.
* ``test_mode`` is static. In functional operation it and ``scan_en`` are 0.

Clocks
------

* ``core_clk`` enters at the middle of the east edge and ``scan_clk`` just above it.
  ``rx_clk``, ``tx_clk`` and ``time_clk`` enter on the west and north edges next to the
  pins that they time.
* ``rx_clk`` may stop, for example on loss of sync. The block then resets its rx domain
  after 64 ``time_clk`` cycles and waits for the clock to return.
* ``time_clk`` must never stop while the block is in use: it runs the reset controller.

Power
-----

The block's supply pins are on TopMetal1 (vertical straps). TopMetal2 is free for the
chip's grid, which connects to the TopMetal1 straps. The whole static IR-drop budget of
2.5% is used inside this block, so the chip grid must feed the TopMetal1 straps with a
negligible drop of its own, or the budget must be shared out again.

Hand-off views
--------------

The Makefile builds the GDS, the LEF abstract, Liberty timing models at the slow, typical
and fast corners, the netlist, the SPEF and the constraints of both modes. Each timing
model is written in a session with only its own corner loaded.
