Release 1.0
===========

Runs ``release_1_0``, ``lane_release_1_0``, ``tile_release_1_0``,
``flat_release_1_0``, ``lane_release_bars`` and ``tile_release_bars``, on a
clean checkout of commit ``69b819a``.

``make signoff`` ran once from the clean checkout with eight threads::

   PASS lane_build (63 s)
   PASS lane_tree (4 s)
   PASS lane_signoff (625 s)
   PASS tile_build (165 s)
   FAIL tile_signoff (393 s)
   PASS flat_timing (96 s)
   PASS scan_shift (21 s)
   PASS four_state (6 s)
   PASS targets (6 s)
   PASS power_solve (665 s)
   PASS handoff (13 s)
   10 passed, 1 failed

The lane's whole run gave ``SIGNOFF PASS trsv_lane: 28 passed``. The
tile's whole run stopped without a verdict after its placement check::

   [14997.759046] python3 invoked oom-killer: gfp_mask=0x140cca(GFP_HIGHUSER_MOVABLE|__GFP_COMP), order=0, oom_score_adj=0

The kernel's out-of-memory killer ended it, because the release runs of
both levels (``signoff run --release``) had been started beside it on the
same 47 GB machine. The steps after it read the tile's routed netlist and
parasitics, which that run had written before it stopped, so flat timing,
scan shift, four-state and the hand-off judged the release build. The
hand-off's manifest names the commit "with uncommitted changes", since the
run rewrites the committed pictures and ``runs/signoff.csv`` in its
checkout.

``signoff run --release`` on the same build:

* lane: ``SIGNOFF PASS trsv_lane: 29 passed``, the record compared with
  20 of 20 figures;
* tile: 29 checks passed, among them drc (465 of 2,324 windows), lvs,
  routing, slack, clocks, ir, power, gatesim, mutants, levels and goals,
  and the record check in error, since ``runs/signoff.csv`` held no row
  for the tile::

     ERROR record       0 of 1 items passed, 0 s
             error run: runs/signoff.csv has no row for trsv_tile: run once with --record, and commit it
     SIGNOFF FAIL trsv_tile (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The tile's whole run with ``--record`` was then run alone from the same
checkout (run ``tile_release_1_0_rerun``)::

   PASS  drc          3 of 3 items passed, 2770 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trsv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its row is committed in ``runs/signoff.csv``, and ``signoff/pending`` is
empty. The tile's ``--release`` run was not repeated after the row was
written.

=========================================  ==================  ==================
Figure                                     lane                tile
=========================================  ==================  ==================
setup slack, worst corner                  +115.2 ps           +51.8 ps
hold slack, worst corner                   +9.5 ps             +21.6 ps
port registers from the mean (SS)          10.1 ps             34.3 ps
static drop, VDD and VSS                   0.57%, 0.53%        0.75%, 0.87%
power, SpMV at TT                          37.5 mW             327.2 mW
power, solve at TT                         34.8 mW             297.3 mW
placed cells                               28,737              68,903 top
mutants caught, all and control            30/30, 19/20        29/30, 20/20
=========================================  ==================  ==================

Flat timing of the release build met setup with 52 ps and hold with 10 ps
to spare, with every lane port bit inside its budget
(``runs/flat_release_1_0.txt``).

The tile's solve power is the top's 18.9 mW on the solve with eight
times the lane's 34.8 mW, because the tile's run counts each lane at the
lane's own SpMV figure. The survivors of the mutants checks are
``trsv_gather.sv`` line 130 at the lane and ``trsv_xbar.sv`` line 128 for
queue 5 at the tile, as the README lists.
