Placement bring-up on a scratch top
===================================

Runs s01 to s04 brought the flow up to placement before the RTL was integrated. The scratch
top had the real ports, the 14 macros under their real instance names, the clock muxes and
gates, synchronizers and registered logic on every clock (68,579 cells, 12,389 registers).
It was never committed. Its core paths run from an SRAM output through a 64-bit adder, so
its core slack could not close and only the changes between runs count.

Power grid
----------

The first grid failed with ``PDN-0179 Unable to repair all channels`` and 77 warnings of the
kind ``Remaining channel (10.08, 249.26) - (3089.76, 264.82) on Metal1 for nets: VDD``. Each
band was centred on a Metal5 strap that lay over a rail of the other net, because pdngen
starts a pair with the ground strap and the offset was not on a row edge. That strap blocked
the rail's via stack up to TopMetal1. The straps were moved onto rails of their own net, and
the grid built clean. Run r05 of the integrated RTL later moved them again, midway between two
rails and joined to TopMetal1 only, because a strap joined to its rail cuts the vertical
routing layers (*First placement of the integrated RTL*).

Rows and halos
--------------

* ``cut_rows`` left one row whole under the spine (``ROW_290``, full width at y = 1107.54 um).
  The core clock root cells had been fixed on it before the cut, and a row holding a fixed
  cell is not cut. The root cells are now placed after ``cut_rows``.
* Global placement ignored the cut rows, and detailed placement then moved cells out of halos
  and the 8 um strip between the spine rows by up to 248 um (s01). A net that ended up across
  the spine carried 0.20 pF and cost 3.5 ns on one xnor2_1. Hard blockages over each macro
  with its halo, and over any gap between facing macros narrower than 60 um, cured this (s03).
* Setup repair after resizing placed its new buffers over macros, and legalization moved them
  up to 287 um (s02, worse than s01). The repair now runs twice, the second time on the legal
  placement. The first legalization still moves some buffers 234 um, but the second repair
  mends what that broke, and the stage's final legalization moves nothing (s04).

Pins
----

North pins were first spread along the whole north edge, above row N, and their buffers sat
on the macros until legalization moved them 230 um south. Each edge now takes pins only on
its longest stretch outside the shadow of macros that stand within two halos of it.

==========  ===========  ===========  ==================  =====================================
Run         core WNS ns  TNS ns       largest final move  Change
==========  ===========  ===========  ==================  =====================================
s01         -3.210       -321.5       248 um              first placement, no setup repair
s02         -3.528       -205.2       287 um              setup repair after resizing
s03         -1.532       -187.9       234 um              blockages over macros and halos
s04         -1.081       -137.2       0 um                second repair on the legal placement
==========  ===========  ===========  ==================  =====================================

Left open: the scratch top's remaining core misses are its own SRAM-to-adder paths and say
nothing about the real RTL. Hold was not looked at, since clocks are ideal before the tree.
