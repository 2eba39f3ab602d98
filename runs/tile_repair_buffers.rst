Tile: repair and hold buffers of the top
========================================

Runs ``repair_classes_1_0_1`` and ``repair_classes_noise_off`` read the
clock-tree database of release 1.0.1 (``10_clock_tree``), route it
globally as ``11_global_route`` does and run the same design-rule repair
(``make tile-repair-classes``, with ``REPAIR_HOOK=tile_noise`` for the
second). ``flow/tile/repair_classes.tcl`` classes every signal net before
the repair and counts the nets whose loads the repair changed.

Slew and load buffers
---------------------

Before the repair no net breaks the Liberty slew limit of 320 ps at the
slow corner, and no net breaks a capacitance or fanout limit
(``report_check_types -violators`` lists none). 14,166 nets have an edge
slower than 71.3 ps, the edge that the router's crosstalk buffering asks
of nets among hardened blocks. The repair's messages stand in
``tools/tile_excerpts.log``. It inserted 21,804 buffers in 20,131 nets.

=======================  ======  ===============  ================  =======================
Class                    Nets    Over 71.3 ps     Repaired          Repaired, buffering off
=======================  ======  ===============  ================  ===================
into a lane pin          3,456   1,291            2,196             0
on a port                1,097   394              582               0
spine, over 100 um       221     189              221               3
spine, 100 um or less    42,122  12,292           15,330            0
=======================  ======  ===============  ================  =======================

No net was routed over a lane, since the lanes block M1 to M6 and no
global route took M7 across them. The whole spine counts as lying among
hardened blocks, so the buffering covers its short nets too, and 3,169
of the repaired nets were buffered for its own margin on long and tight
nets without breaking the 71.3 ps edge. With it off, the repair inserts
3 buffers, on 3 nets over 100 um that meet the slew limit too
narrowly for the wire that routing may add.

Sign-off has no crosstalk check, and neither the specification nor the
Liberty limits ask for this buffering, so the tile flow turns it off
ahead of placement (``tools/hooks/tile_noise.tcl``). Crosstalk on the spine's
long buses is then not analysed by any step, which the README lists.

Placement's rebuffering
-----------------------

Timing-driven placement still adds about 11,600 cells (``rebuffer``),
which ``make tile-hold-buffers`` with ``BUFFER_PATTERN='^rebuffer\d+$'``
follows from their drivers to their loads on ``9_detail_place``. They
are repeaters for setup on the long legs that the floorplan sets:

=========================================================  ==========  ======
Chains                                                     Repeaters   Nets
=========================================================  ==========  ======
``gs_data`` of lanes 0, 3, 4 and 7 to the crossbar          2,163       512
``gs_data`` of lanes 1, 2, 5 and 6                          684         355
``rs_data`` of every lane to the result stations            1,513       592
``scan_en`` tree to every scan flop and clock gate          803         7
=========================================================  ==========  ======

The outer lanes' gather legs run about 330 um from their pins to the
crossbar at the middle (the floorplan's longest gather leg is 360 um),
and take four to five small inverters a bit. The spine's east third holds
2,657 repeaters and 167 other cells, because the stations of lanes 3 and
7 stand west of x = 500 um, next to the crossbar and the other stations
that they talk to. Moving those stations east shortens the lane leg but
lengthens the crossbar leg by as much, so it was not tried.

Run ``tile_wire_m4`` estimated the signal wires on M4 before routing.
Routed, the spine's nets of 100 um and more average 21.7 ohm a micron
over their layers, near M4's 20.3 and well under the platform's average
wire of 32.3. Placement then added 10,069 repeaters instead of 11,618,
but the design-rule repair added 820 buffers in placement and 407 at
global route for the larger capacitance, setup at global route fell to
-47.9 ps before repair, and hold took 3,145 buffers. The top came out at
43,085 cells against 42,934, so the change was taken back. The count of
repeaters stays at what the first run of release 1.0.1 had (12,766 added
in placement), and they now draw 6.7 mW at the typical corner.

Hold buffers
------------

``make tile-hold-buffers`` follows each chain of hold buffers of the
routed layout (``13_eco``) from the net that feeds it to its loads.

=============================================  ============  ==============
Chains, from and to                            1.0.1         ``tile_h_tree``
=============================================  ============  ==============
logic or a register to a register's D          3,687         1,643
a register's QN to the next flop's SI (scan)   3,675         495
logic to a flop's SI                           455           8
a lane's output to the top's logic             865           571
an input port to logic                         108           9
logic to logic, and other                      2,374         74
all hold buffers                               11,164        2,800
=============================================  ============  ==============

Three changes brought the count down, each judged on a build to the
routed ECO stage:

==============================================================  ==============  ============
Run                                                             Hold buffers    Top cells
==============================================================  ==============  ============
release 1.0.1, chained trunk                                    11,164          68,903
``tile_h_tree_first``: H-tree, crosstalk buffering off                        9,066           49,052
``tile_h_tree_delay_cells``: clk_axi delayed, delay cells       4,644           44,550
``tile_h_tree_margins``: pad only misses before routing          3,317           43,222
``tile_h_tree_eco4``: ECO hold margin 4 ps                      2,600           42,505
``tile_h_tree``: trees kept as built, clk_axi at both corners   2,800           42,934
==============================================================  ==============  ============

The H-tree takes away the spread between columns, so most scan links
need no padding. Hold repair before routing aimed past its 5 ps margin
on estimated wires and padded about 2,500 ends that met hold, which the
ECO then found met on extracted wires, so the stages before routing now
pad only ends that miss by more than 1 ps. The ECO's margin was 20 ps
because release 1.0's sign-off had read one scan path between two taps
12 ps worse than the flow. In release 1.0.1 the flow's worst hold path
read 22.3 ps and sign-off's 21.6 ps, so the margin is now 4 ps, and the
repair still leaves every end at 12.9 ps or more. The delay cells
(``HB1xp67`` to ``HB4xp67``), which the rest of the flow bars with the
other small cells, give hold repair two to three times a small buffer's
delay for the same area.

What remains is mostly input ports. Their budgets count from the mean
clock arrival through a reference register, and the timer gives a hold
path no credit for the clock path that the reference register and the
capturing register share, so each port path to a register at the west
end pays the derate on about 370 ps of latency at the fast corner (24 ps)
and takes about two delay cells.
