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

Whole run with the record: ``lane_signoff_pins``
------------------------------------------------

The lane was built again from the RTL of commit "Shorten a solve level's
tail in the lane", with its M6 supply pins cut into 5.4 um pieces
(``runs/tile_grid_drop.rst``), and signed off whole with ``--record``. A
first pass wrote the row in ``runs/signoff.csv`` and failed only on the
pending row of the record, which was then removed; the second pass gave::

   PASS  bench        14 of 14 items passed, 367 s
   PASS  gatesim      22 of 22 items passed, 498 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 544 s
   SIGNOFF PASS trsv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate-level failure of the first whole run came from the reset, not
from the netlist. The lane's registers start at random values in the
gate-level runs, and the reset reaches them through registered stages, so
the tile's level release check fired in the cycles before the reset had
arrived. The checks of every module now wait for eight cycles of reset
(commit "Arm the RTL assertions only after eight cycles of reset"), and
gatesim has passed 22 of 22 in every whole run since, on the synthesized
and on the final netlist.

=====================================  =============================  ===========
Figure                                 Value                          Limit
=====================================  =============================  ===========
setup slack, worst corner (SS)         110.2 ps                       0
hold slack, worst corner (FF)          10.3 ps                        0
output hold slack at FF                37.4 ps (``rs_data``)          0
port registers from the mean arrival   9.8 ps (SS)                    58.8 ps
clock slew at the typical corner       34.8 ps                        60 ps
router violations, DRC markers         0, 0                           0
static drop, VDD and VSS               0.57%, 0.53% (4.0 mV)          1.0%
power on ``+test=spmv`` at TT          37.5 mW
placed cells, without taps and fill    28,913 (22,474 synthesized)
utilization, cells, taps and SRAMs     70.6%
=====================================  =============================  ===========

The worst hold paths lie inside the lane. At every corner the least slack
is on scan connections between neighbouring flops, QN to SI, such as
``u_finisher.rs_valid`` to ``u_gather.queue_entry[0][72]`` (10.3 ps at FF),
where both ends hang on nearby leaves of the tree. The paths that stand
against the budget's minimum delays have more: the outputs' least hold
slack is 37.4 ps at FF (``rs_data``), and no input path sets the worst
hold figure at any corner. The input paths' own least slack was not read.

Of the 37.5 mW, the SRAMs take 25.8 mW: 9.8 mW from their Liberty on the
workload's activity and 16 mW from the specification's 3 mW for each
256x64 and 5 mW for each 256x128 memory, which the locked limits add on
top of the Liberty figure. The clock tree takes 1.6 mW and leakage
0.5 mW. These SRAM figures are estimates, because the memories have a
typical view alone.
