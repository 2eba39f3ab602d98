Lane sign-off: first whole run of the routed lane
===================================================

The first whole sign-off run judged the final layout of
``runs/lane_route.rst``, after the ECO on the flow's own extraction. It
took 31 minutes with four jobs. Every check of the layout, its timing and
its netlist passed, and the run failed on the bench and on the record::

   PASS  equiv        6 of 6 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  grid         7 of 7 items passed, 317 s
   PASS  slack        36 of 36 items passed, 545 s
   PASS  placement    4 of 4 items passed, 828 s
   PASS  routing      6 of 6 items passed, 918 s
   PASS  power        3 of 3 items passed, 1422 s
   PASS  clocks       10 of 10 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 1868 s
   FAIL  bench        12 of 14 items passed, 1385 s
   FAIL  gatesim      0 of 22 items passed, 1786 s
   SIGNOFF FAIL trsv_lane (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record

The failures do not come from the layout:

* ``bench``: the tile bench misses its throughput in ``solve6`` (3.909
  nonzeros a cycle against 4.00) and, in ``core_reset``, sees a beat taken
  in the first cycle after ``rst_n`` rises. Both are runs of the RTL.
* ``coverage`` and ``mutants`` stop at the same ``solve6`` run, before
  they measure anything.
* ``gatesim``: every run, on the synthesized netlist as on the final one,
  stops at 1,000 ns on the tile's assertion that ``lv_release`` follows
  the barrier six cycles later (``trsv_tile.sv`` line 419). The lane's
  netlist stands inside the tile's RTL there, so the cause lies between
  the two and was not traced here.
* ``record``: ``runs/signoff.csv`` has no row for the lane yet, which a
  run with ``--record`` writes.

=====================================  ==========================  ===========
Figure                                 Value                       Limit
=====================================  ==========================  ===========
setup slack, worst corner              86.3 ps                     0
hold slack, worst corner               11.3 ps                     0
clock slew at the typical corner       37.9 ps                     60 ps
port flops from the mean arrival       11.3 ps                     30 ps
router violations, DRC markers         0, 0                        0
static drop, VDD and VSS               0.57%, 0.53% (4.0 mV)       1.0%
power on ``+test=spmv`` at TT          37.2 mW, SRAMs 25.8 mW
cell area without taps                 5,062 um2
utilization, cells, taps and SRAMs     70.2%
=====================================  ==========================  ===========

The largest drop lies at the x-store banks, in the middle of the south
edge. Sign-off fed each net with ideal supplies on all ten of its M6 pin
shapes, which is how the top feeds the lane.

Left unchecked or estimated: the SRAMs are black boxes in the GDS and in
DRC, with their LEF pins alone. The DRC deck ran on 36 of the 180 windows
of 10 um, and 13,381 markers of rules that stock blocks break too were not
judged. Paths into and out of the SRAMs are timed on their typical view
under a 10% derate, and their power is what Liberty and the limits give.
Power leaves out glitches.
