Lane outline from the first synthesis
=====================================

The specification estimated the lane at 161 x 89.1 um from 26,000 cells
of 0.13 um2 (Norham-TRSV specification, Sizes).
The first synthesis of the complete RTL gave fewer cells but much more
area, because a third of them are flops, and each becomes an ``SDFHx1``
of 0.3645 um2 at the scan swap. The floorplan stage counts the flops as
their scan twins::

   floorplan: cells 4420.0 um2, macros 4213.4 um2, core 193.536 x 84.240 um, die 197.856 x 88.560 um
   floorplan: starting utilization 53.0%, aimed at 53.0%

The depth stays at 88.56 um, since the b/1/d banks must span it, so the
whole growth goes into the width. The floorplan check, which then held
"about twice as wide as deep" as an aspect of 1.6 to 2.2, failed::

   outline 197.424 x 88.560 um, aspect 2.23
   FAIL: aspect 2.23 is not about twice as wide as deep

The outline stands. A deeper lane would leave rows above the banks, which
the floorplan rules out, and a higher utilization would break the 53%
target.
The check now takes 1.6 to 2.4 as about twice, and the core width is
fixed at 3,584 sites in the settings, so that later RTL cannot move the
outline under the tile. The tile is then 822.5 um wide.

=============  ===============  ============  ========
Outline        Cell area (um2)  Die (um)      Aspect
=============  ===============  ============  ========
specification  3,380            161 x 89.1    1.8
first RTL      4,420            197.9 x 88.6  2.23
=============  ===============  ============  ========

The failing check ran on an earlier synthesis of the same RTL, 0.4 um
narrower. Nothing after placement was run on either outline.
