Flat timing of the tile against the lane's port budget
======================================================

Runs ``flat_first`` and ``flat_pins``.

Sign-off times each level alone: the lane against its port budget, and the
top against the lane's Liberty views. Flat timing joins both routed
netlists with the extracted parasitics of the top and of all eight lane
instances, in ``make flat-timing`` (``scripts/flat_timing.tcl``), at the
slow and fast corners in ``func`` and ``shift`` mode. For each lane port
bit ``scripts/port_budget.py`` then gives the outside delay that the lane
would have seen alone for the same arrival or required time at its
boundary cell, worst over the eight instances, and sets it against the
budget in ``signoff/trsv_lane.budget.toml``.

First routed tile: ``flat_first``
---------------------------------

The first routed tile, on the lane closed against the first budget of
0.700 ns on every port, met setup (+91 ps) and hold (+4 ps) flat, but 156
port bits at 11 lane ports lay over that budget, by up to 41 ps at
``gq_addr``. The budget was revised once from those figures, each port's
worst flat figure with 20 ps to spare rounded up to 5 ps, as
*Norham-TRSV lane floorplan*, Revised budget, tables it. Both levels were
closed again against the revised budget. The run's reports were not kept,
and these figures are those written down when it was read.

Tile on the lane's own views: ``flat_pins``
-------------------------------------------

The tile of run ``tile_signoff_pins`` met every flat path at both corners
and in both modes (setup +104 ps and hold +10 ps in ``func`` at the slow
and fast corners), but 56 port bit figures at 8 lane ports lay over the
revised budget::

   func   gs_addr          input    16    0.166    0.109   0.770   0.745   0.066   0.000  g_lane[4].u_lane   FAIL 2/32
   func   gs_data          output  128    0.135    0.040   0.795   0.745  -0.000   0.000  g_lane[7].u_lane   FAIL 40/256
   func   gs_valid         input     2    0.184    0.096   0.760   0.745   0.052   0.000  g_lane[0].u_lane   FAIL 2/4
   func   gs_write_wait    output    2    0.398    0.034   0.482   0.745  -0.021   0.000  g_lane[7].u_lane   FAIL 3/4
   func   nz_ready         output    1    0.188    0.037   0.726   0.705   0.001   0.000  g_lane[3].u_lane   FAIL 1/2
   func   rs_data          output   74    0.163    0.032   0.754   0.740  -0.009  -0.025  g_lane[3].u_lane   FAIL 3/148
   func   rs_ready         input     1    0.230    0.094   0.553   0.550   0.053   0.000  g_lane[0].u_lane   FAIL 1/2
   func   scan_in          input     4    0.291    0.111   0.631   0.625   0.071   0.000  g_lane[7].u_lane   FAIL 1/8

The far lanes of both ends set the figures. The paths had slack flat,
because each lane's own paths from these ports are shorter than its
budget allows, and the tile's layout stages timed the lanes by their own
views. The top therefore saw no reason to shorten its part of the legs,
and used the lanes' unused share.

While reading this run, ``scripts/port_budget.py`` was found to take the
larger of a port's input and output entries, so that ``rs_ready`` and
``scan_in`` were held to 0.635 ns instead of 0.550 and 0.625 ns. It now
takes the entries of the port's own direction, as sign-off does; the
figures above are those of the corrected script.

Tile timed by the lane's budget: ``flat_budget_view``
-----------------------------------------------------

The budget is not revised again, so the fix lies in the tile. Its layout
stages now read a view of the lane in which every arc to ``clk`` is what
the budget allows, written by ``scripts/budget_view.py`` from the lane's
own views, its budget and the mean clock arrival of its clock tree check:

* an input's setup is the period less the mean arrival and the maximum
  budget, with 10 ps in hand, and its hold is the mean arrival plus the
  minimum budget;
* an output's delay from ``clk`` is the period plus the mean arrival less
  the maximum budget, with 10 ps in hand, in the slow view, and the mean
  arrival less the minimum budget in the fast view.

The top's repair then keeps every leg within its share. On that build
every port lies inside its budget and every flat path meets:

==================================  ==================  ==================
Figure                              ``flat_pins``       ``flat_budget_view``
==================================  ==================  ==================
port bit figures over the budget    56                  0
worst ``gs_data`` maximum           0.795 ns            0.580 ns
worst ``gs_addr`` maximum           0.770 ns            0.577 ns
``func`` setup, slow corner         +104 ps             +87 ps
``func`` hold, fast corner          +10 ps              +10 ps
``shift`` setup, slow corner        +3.673 ns           +3.928 ns
top's hold buffers in the ECO       4,244               5,727
==================================  ==================  ==================

Flat hold stays at +10 ps at the fast corner on the scan connection
inside the lane that sets the lane's own hold slack. The extra hold
buffers come from the budget's minimum of 0 on the ports, which the
lanes' own views did not ask of the top. ``scan_en`` is held by case
analysis in both modes and so is not timed across the lane's edge.

Release: ``flat_release_attempt`` and ``flat_release_1_0``
----------------------------------------------------------

The first release run of ``make signoff`` (commit ``4fac48d``) passed every
port but one: in shift mode ``scan_en`` reached lane 7 at 6.014 ns against
the lane's 5.715 ns. The flow times ``scan_en`` over eight cycles and
nothing bounded its tree, which then carried enough hold padding to
arrive 0.8 ns later than on the earlier build. The budget view now sets
``scan_en``'s setup from its shift budget over those eight cycles: 5.715
ns after the lane's mean arrival where the shift constraints bring it in
at 4.0 ns, so 2.305 ns in the flow's own terms, where it comes in at
0.59 ns.

On the release build (commit ``69b819a``) every port lies within its
budget and every flat path meets. ``runs/flat_release_1_0.txt`` holds the
per-port table of that run.

==================================  =================  ===================
Figure                              first attempt      ``flat_release_1_0``
==================================  =================  ===================
port bit figures over the budget    1 (``scan_en``)    0
``scan_en`` in shift, maximum       6.014 ns           4.755 ns
worst ``gs_data`` maximum           0.570 ns           0.598 ns
``func`` setup, slow corner         +79 ps             +52 ps
``func`` hold, fast corner          +10 ps             +10 ps
==================================  =================  ===================
