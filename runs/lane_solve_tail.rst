Lane: the tail of a solve level
===============================

Runs ``solve6_trace_before`` and ``solve6_trace_after``, on the tile bench
at the RTL, before and after commit "Shorten a solve level's tail in the
lane".

The tile's goal ``solve6_nnz_per_lane_cycle`` failed at 0.489 against 0.5
(3.909 nonzeros a cycle against 4.0) in every whole run of the tile since
the bench gained the solve at six nonzeros a row. The specification's
Throughput section budgets a 64-row level at 10.5n + 30 cycles, 93 at six
nonzeros a row, and the bench measured 97.0.

Trace
-----

Probes in a scratch copy of the RTL, built with the bench's own simulator
command, stamped each event of the 31 levels of ``solve6``. The figures
are cycles from the level's first gather request, as the mean over the
levels, for the average lane and for the lane whose ``lv_done`` came last
and so set the level.

=================================  ======  ===========  ===========  ===========  ===========
Event                              Budget  Before, avg  Before, max  After, avg   After, max
=================================  ======  ===========  ===========  ===========  ===========
last gather grant                  63      58.2         61.1         58.1         61.7
last term into the multiplier      70      69.2         74.0         67.7         71.9
last product into the adder        74      73.2         78.0         71.7         75.9
last finisher multiply             78      78.2         83.0         76.7         80.9
last x out of the finisher         82      82.2         87.0         80.7         84.9
last x into the SRAM, ``lv_done``  85      84.2         89.0         81.7         85.9
next level's first request         93      97.0         97.0         93.9         93.9
=================================  ======  ===========  ===========  ===========  ===========

The release took exactly 8 cycles and the gather round trip 9 in every
level, and the grants came ahead of the budget. The time lost lay behind
the last grant:

* The term register between the reorder buffer and the multiplier cost a
  cycle that the budget does not have, because a response for the buffer's
  head entry was written into the buffer first and read out an edge later.
* The x store always queued an x for a cycle before its SRAM write.
* The finisher's closing multiply had priority over products. Where the
  last response came late, the closing sums of the earlier rows took the
  multiplier on consecutive cycles and the last term waited behind them,
  up to 7 cycles in one level, which is why the slowest lane was often not
  the one with the last grant.

Fix
---

Three changes in the lane, with no change to its ports:

* A response for the reorder buffer's head entry also goes straight to the
  term register at the edge that writes it into the buffer.
* An x from the finisher that finds its bank's queue empty and no read in
  the bank is written into the SRAM in its own cycle. ``lv_done`` is still
  registered at the edge of the write, so the release stays at 8 cycles.
  The x store's protocol model writes the direct path and checks that the
  SRAM port is used once an edge, and its new fault 6 (a write that passes
  a queued one) is caught.
* A closing sum that meets a ready term goes into a one-entry hold
  register and the term issues first. The held sum takes the multiplier in
  the next cycle without a term, or at once when the next closing sum
  leaves the adder, so results keep their closing order and the adder never
  waits.

========================================  ==========  ==========
Bench figure                              Before      After
========================================  ==========  ==========
solve at six a row, nonzeros a cycle      3.909       4.034
solve at eight a row                      4.333       4.425
SpMV                                      6.664       6.696
single-request latency, cycles            31          30
gap between levels, cycles                35          33
level at six a row, cycles                97.0        93.9
========================================  ==========  ==========

Each change alone gave 3.948, and two of them 3.989 or 3.992, so all three
are needed. The margin over the goal is small (0.504 a lane against 0.5).
Terms held in the reorder buffer behind a late response still cost about
two cycles a level, since they issue in order, and are left as they are.

The lane grew from 21,784 to 22,478 cells and from 7,404 to 7,542
registers at synthesis. The lane's layout after the change is judged in
``runs/lane_signoff.rst``.
