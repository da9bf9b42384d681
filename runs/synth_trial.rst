Trial synthesis and the queue count
===================================

We synthesized the integrated RTL at full size with the project's synthesis script
(``tools/synth.tcl``, slow-corner Liberty, the ``func`` constraints, registers kept
with their names and polarity), once with ``NUM_QUEUES`` = 16 and once with 20.

==============  =======  ==========  ==================  =========================
``NUM_QUEUES``  Cells    Registers   Area incl. macros   Estimated slack (layout)
==============  =======  ==========  ==================  =========================
16              55,623   11,196      2.964 mm2           +0.25 ns
20              58,969   11,588      3.012 mm2           met
==============  =======  ==========  ==================  =========================

The 14 macros take 2.003 mm2 of that area. Each output queue adds about 840 cells.

The plan expected about 100,000 cells. Even at the top of its range (20 queues) the design
has 59,000 cells, 41% short of the plan. Nothing was added to close the gap. The largest
units are the crossbar input with its 32-beat credit buffer (11,900 cells), the output
queues (6,500 at 16 queues), the buffer manager (5,800), the configuration unit (4,700),
the policer (4,700) and the schedule walker (4,400). We set ``NUM_QUEUES`` to 20, which
comes nearest the planned count.

The smaller standard-cell area also means that the plan's four macro rows, not the cells,
set the width of the core: row S alone holds four 685 um macros. The floorplan records
derive the core from both.
