Release 1.0: the two sign-off runs of r19
=========================================

Release 1.0 is the layout of run r19, built from commit ``fd10ef3`` in a clean checkout. Two
whole sign-off runs were made on it, one after the other.

* ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``: the flow from synthesis, the clock
  check, the views and their checks, the TopMetal2 check and the whole sign-off, 62 minutes.
  It ended ``SIGNOFF PASS fc_port: 30 passed``, and its record check wrote
  ``runs/signoff.csv``.
* ``signoff run signoff/fc_port.toml --release -j 8`` on that result, with the recorded figures,
  32 minutes. It ended ``SIGNOFF PASS fc_port: 31 passed``, the record check comparing 19 items.

Every figure of the release run equals the first run's, except the simulator's own run time
(5.0 s against 3.8 s). Both agree with the README's table:

==============================  ==============  ==============  ===============
Figure                          make signoff    --release       README
==============================  ==============  ==============  ===============
setup slack, func               +0.117 ns       +0.117 ns       +0.117 ns
hold slack, func                +0.092 ns       +0.092 ns       +0.092 ns
hold slack, shift               +0.103 ns       +0.103 ns       +0.103 ns
clock skew figure               0.423 ns        0.423 ns        0.42 ns
static IR drop                  0.048%          0.048%          0.048%
power, workload                 93.66 mW        93.66 mW        93.7 mW
die area                        5.2173 mm2      5.2173 mm2      5.2173 mm2
line / branch coverage          96.9 / 94.5%    96.9 / 94.5%    96.9 / 94.5%
mutants caught                  93.3%           93.3%           93.3%
DRC violations                  0               0               none listed
bench figures                   100, 100, 64,   100, 100, 64,   100, 100, 64,
                                64              64              64
==============================  ==============  ==============  ===============

The release run's DRC notes that the kit's extra rules were not run, since the block has over
10,000 cells. The density deck and the stricter antenna deck were not run on this layout
either (``doc/integration.rst``, Not checked).
