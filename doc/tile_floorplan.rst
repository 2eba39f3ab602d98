Norham-TRSV floorplan
=====================

The tile is eight hardened lanes in two rows of four, with the top's logic
in a spine between the rows. The lower row (lanes 0 to 3) is placed
``R0`` and the upper row (lanes 4 to 7) ``MX``, west to east, so that
every lane turns its spine edge, where all its ports sit on M5, toward
the spine and all eight keep one east-west bit order. Lane i stands in
column i mod 4, as the stations of ``trsv_tile`` assume. The tile's ports
enter at the west end of the spine on M4 and M6, beside the AXI4-Lite
block and the roots of the clocks and resets. The first stations and the
merge lie within 280 um of the west edge, and the crossbar and the level
sequencer sit at the middle.

.. image:: images/tile_placed.png
   :width: 100%

The picture shows the tile after placement, without its supply mesh.

Sizes
-----

Every size follows from the lane's outline, which the flow reads from the
lane's abstract, and from the track pitches of the technology LEF (M4
48 nm, M6 64 nm, rows 0.27 um). The lane is now 197.856 x 88.56 um, wider
than the 161 um of the plan, so the die is wider too.

===========================  ======================================================  ==========
Size                         Arithmetic                                              Result
===========================  ======================================================  ==========
column pitch                 197.856 + 10 um, rounded up to a step of 0.432 um       208.224 um
channel between lanes        208.224 - 197.856                                       10.368 um
die width                    3 x 208.224 + 197.856                                   822.528 um
spine tracks                 1 / 0.048 + 1 / 0.064 on M4 and M6                      36.5 a um
spine height                 2,000 wires / (36.5 x 0.58), rounded to rows            95.04 um
die height                   2 x 88.56 + 95.04                                       272.16 um
spine rows                   95.04 less 1 um at each lane edge, on the row grid      344 rows
pin sites at the west end    92.88 / 0.096 + 92.88 / 0.128, less those by M6 straps  1,642
longest gather leg           723.6 - 411.3 along the spine + 47.5 across it          360 um
clock trunk to farthest tap  3 x 208.224 + 98.9                                      724 um
===========================  ======================================================  ==========

The step of 0.432 um is the common multiple of the site width and the M5
pitch. Every lane therefore lands on the same sites, and its M5 pins lie
on the top's M5 tracks in both orientations. The channels stay under the
12 um limit, and they hold nothing but supply straps. The gather ports
sit at the middle of each lane's spine edge, so the longest gather leg
stays under the 385 um of the plan although the die is 149 um wider. The
clock trunk grows by the same amount.

Spine
-----

The spine is sized by its east-west wires. Each lane has 197 wires on its
stream, result, level, configuration, status, reset and scan paths and
235 on its gather paths. A cut just east of the west end then crosses
8 x 197 = 1,576 wires, and a cut beside the crossbar, where four lanes'
gather buses meet the other four lanes' streams, 4 x 235 + 4 x 197 =
1,728. The spine is sized for 2,000, which takes 58% of its 3,465 M4 and
M6 tracks.

The placed design bears this out. Counting the nets that span each
north-south cut gives 1,135 at the west edge, about 1,500 over the second
column and 2,218 beside the crossbar, where the crossbar's own nets add
to the buses. Global routing, run by hand on the placed design with every
layer's capacity derated by 30%, ends with 109 gcell edges over capacity
by one track each, in and around the crossbar.

Rows exist in the spine alone. The core is the whole die, so that the
lanes lie inside it, and every row outside the spine is removed after
the floorplan is made. The rows stop at least 1 um short of each lane
edge, which keeps the top's cells off the lanes' pins. Hard placement
blockages cover everything outside the rows, because the global placer
spreads over the core and would otherwise put cells into the channels.
The spine is 8.4% full after placement, so its logic clusters where its
wires meet rather than filling it.

The spine's cells are placed freely, timing-driven. The port registers
then lie within 280 um of the west edge, the crossbar across the middle,
and each station wherever its two neighbours put it. Regions that held
the port side at the west end and the second stations at the middle made
the cells drawn out of them pile up at their edges, and global routing
overflowed there (``runs/tile_place_regions.rst``).

Pins
----

The 1,130 tile pins sit on the west edge across the spine rows, on every
second M4 and M6 track and no closer than two tracks to an M6 strap. The
interfaces are stacked from south to north, each on a share of the sites
in proportion to its pins.

===========================================  =====  ====================
Interface                                    Pins   y (um)
===========================================  =====  ====================
streams of lanes 0 to 3                      392    89.7 to 121.9
result stream                                162    121.9 to 135.2
``rst_n``, clocks, AXI4-Lite, ``irq``        111    135.3 to 144.3
``scan_en``, ``scan_in``, ``scan_out``        73    144.3 to 150.3
streams of lanes 7 to 4                      392    150.4 to 182.5
===========================================  =====  ====================

Lane 0's stream lies nearest the lower row and lane 4's nearest the upper
row, so that each stream turns off toward its lane without crossing the
others. Within a stream the bits follow the lane's own pin order.
``clk`` lands at y = 135.4 um, within 1 um of the middle of the spine.

Power grid
----------

The tile has one supply. Its grid is fed at the bumps from M9 and reaches
the lanes' M6 supply pins from M7.

======  ============  ===========  ==========  ==============================
Layer   Use           Width (um)   Pitch (um)  Extent
======  ============  ===========  ==========  ==============================
M1, M2  rails         0.018        each row    spine
M5      straps        0.216        5.4         spine and channels
M6      straps        0.288        16.2        spine and channels
M7      straps        0.544        5.4         whole die, onto the lanes' M6
M8      mesh          1.6          5.4         whole die
M9      mesh, pins    1.6          5.4         whole die
======  ============  ===========  ==========  ==============================

Each pitch holds one VDD and one VSS strap, half a pitch apart. The mesh
pitch leaves 1.1 um between 1.6 um straps, above the 1 um that long M8
and M9 wires need, and puts three straps of each rail under a 16 um bump. The M6 straps in the spine are kept sparse, because the
spine's wires need its M6 tracks. The M6-M7 vias use a cut pitch of
0.08 um and the M8-M9 vias 0.114 um, since the default arrays break the
via spacing rules. The M5 and M6 straps end at the lanes' obstructions.

The drop estimate assumes the bump array of *Norham-TRSV integration
notes*, 16 x 5 sites at a pitch of 50 um, centred on the die, with VDD
and VSS alternating in both directions. Sign-off takes the same sites
from ``signoff/trsv_tile.toml``, where each bump feeds the M9 straps of
its rail that lie wholly under its 16 um pad, three at most. Each lane is charged with an assumed 30 mW, of which
16 mW is its SRAMs, until the lane's own run measures its power.

=====  ===========  ==================  ==============
Rail   Worst drop   Share of 0.63 V     Top's share
=====  ===========  ==================  ==============
VDD    5.78 mV      0.92%               1.5%
VSS    6.59 mV      1.05%               1.5%
=====  ===========  ==================  ==============

These are estimates at the slow corner on a placement, with vectorless
activity for the top's 21 mW. Sign-off takes the typical corner and the
workload's activity, which were not run here. ``runs/tile_grid_drop.rst``
records how the grid got here.

Clocks
------

``clk`` enters at y = 135.4 um on the west edge and drives one root buffer
beside the pin. The root feeds two structures.

The trunk runs east along the middle of the spine on M6, under a
non-default rule of twice the width and spacing. Its buffers stand at each
lane column, on the x of the lanes' ``clk`` pins (99.0, 307.2, 515.4 and
723.7 um), and beside each trunk buffer a tap buffer drives a tree of its
own. A tap serves the two lanes of its column and every top register that
is nearer to that column than to any other and is not a port register. The
tree builder balances each tap's registers against the lanes' insertion
delay from the lane's timing view (169 to 256 ps at the slow corner, by
input slew), so that a path across the lane boundary sees about the same
latency at both ends. The taps are not balanced against each other, so the
latency grows from west to east with the trunk.

The early branch starts from a buffer at the middle of the port registers
(x = 194 um), which the root reaches over about 190 um of M6. A port
register is one that a ``clk`` input port reaches or that drives a ``clk``
output port, found from the netlist after placement, together with its
clock gate. The trees behind the 49 clock gates are built first, so that
the early branch and the taps are balanced against the gated registers
(``runs/tile_clock_tree.rst``). ``clk_axi`` gets a local tree at the west
end.

=====================================  ==================  ==================
Figure, routed and extracted           slow (SS)           fast (FF)
=====================================  ==================  ==================
mean latency, all 7,589 registers      409.9 ps            256.3 ps
earliest and latest register           294.9 to 570.5 ps   182.0 to 378.8 ps
mean latency, 3,014 port registers     311.4 ps            190.7 ps
latest port register                   322.7 ps            197.8 ps
port registers about their mean        16.4 ps             8.8 ps
port registers before the mean of all  98.5 ps             65.6 ps
worst clock pin slew                   35.1 ps
worst hold slack into the lanes                            15.6 ps
=====================================  ==================  ==================

The latencies are the mean of the early and late arrival at each register,
as the port budgets count them. The early branch reaches the port registers
at 323 ps at the slow corner, against the 250 ps that the specification
asks. It serves 3,014 of the 7,589 registers on ``clk``,
because ``res_ready`` reaches the result stations next to the merge, with
their clock gates, through the merge's combinational ready. The branch
also lies 99 ps before the mean of all registers, from which the port
budgets count and against which sign-off holds the port registers.
Both are open (``runs/tile_clock_tree.rst``).

The stage checks the tree after repair (``flow/tile/clock_check.tcl``).
It holds the port registers to 5% of the period or 30 ps about their mean
and to 250 ps at the slow corner, every register clock pin to a slew of
60 ps at the slow corner, which is stricter than the typical corner of
sign-off, and reports the worst hold slack into the lanes.

Scan
----

The flow swaps each of the top's flops for its scan twin after the
floorplan and stitches the chains by location after global placement.
The flops on ``clk`` are cut into three horizontal bands of equal count,
one for each of chains 32 to 34, and those on ``clk_axi`` form chain 35.
Each chain runs east along the lower half of its band and back west along
the upper half, so both of its ends lie beside the scan ports. Chains 32
to 34 hold 2,507 to 2,509 flops and chain 35 holds 204. The lanes'
chains 0 to 31 pass straight between the lanes and the tile ports, as
the RTL wires them.

Running the flow
----------------

You build the tile with make from the repository's root. The stages read
the lane from its abstract and its slow and fast timing views. Until the
lane flow writes its own views into ``build/lane/views``, ``make
tile-views`` writes them into ``build/tile/lane_views`` from the lane's
clock tree stage, or from its placement before that stage exists, one
corner a session, from the lane SDC without its driving cells. Behind a
clock tree those views carry the lane's insertion delay. Note that a tile
target also brings the lane's views up to date, which runs the lane's own
stages if their inputs have changed. While the lane is being worked on,
give make ``-o`` for each lane view file.

=======================  ==============================================================
Target                   Result
=======================  ==============================================================
``tile-views``           lane abstract and timing views, if the lane flow has none
``tile-synth``           ``build/tile/synth/trsv_tile.v``, the top against the lane view
``tile-place``           every stage through ``9_detail_place``
``tile-ir``              ``build/tile/ir/drop.txt``, which is written only if the drop passes
``tile-picture``         ``doc/images/tile_placed.png``
``tile-early``           early sign-off of the synthesized netlist
``tile-route``           every stage through ``12_detail_route``
``tile-final``           the routed layout, netlist, SDC and SPEF in ``build/tile/final``
``tile-gds``             ``build/tile/final/trsv_tile.gds``, with the lanes' layout merged
``tile-gds-check``       fails unless all eight lanes carry the lane's own layout
``tile-routed-picture``  ``doc/images/tile_routed.png``, the clock nets alone
``tile-signoff-timing``  sign-off's slack, electrical and clocks checks
=======================  ==============================================================

Each stage writes ``build/tile/STAGE.odb`` and ``STAGE.def`` and its log
in ``build/tile/logs``. A stage runs again when the content of its
inputs changes, whatever their dates. The settings of every stage are in
``flow/tile/settings.tcl``.

========================  ==============================================================
Stage                     What it does
========================  ==============================================================
``1_floorplan``           sizes the die from the lane outline, keeps rows in the spine
``2_scan_swap``           replaces the top's flops with their scan twins
``3_lanes``               places the lanes by master and index, blocks the rest
``4_taps``                inserts taps and end caps in the spine rows
``5_grid``                builds the grid and checks that both rails are joined
``6_pins``                places the ports by interface along the west end
``7_global_place``        places the spine's cells, timing-driven
``8_scan_stitch``         stitches chains 32 to 35 by location
``9_detail_place``        buffers the ports, repairs, legalizes and reports
``10_clock_tree``         builds the trunk, the early branch and the trees, repairs
``11_global_route``       routes globally, repairs on the routes and reports
``12_detail_route``       fills the rows, routes in detail, extracts and reports
========================  ==============================================================

Results at placement
--------------------

The figures are at the slow corner with 5% derates, 35 ps of setup
uncertainty, an ideal clock and the lane's view from a placed lane. They
are from the top before the lane scan registers were added to the RTL,
which ended the misses at the scan ports (see the results after routing).

=================================================  ===============
Figure                                             Value
=================================================  ===============
top cells, synthesized (registers)                 26,662 (7,729)
top cells, placed, without taps                    41,478
SLVT share of the placed top cells                 2.8%
worst setup slack, functional endpoints            +48.2 ps
worst setup slack, lane chains at the scan ports   -244.1 ps
total negative slack                               -3,505 ps
worst hold slack, ideal clock                      +1.1 ps
=================================================  ===============

The worst functional endpoints are the occupancy counters of the crossbar
queues, with 48 ps to spare. Runs of the flow on earlier versions of the
RTL had ``rs_ready`` of lane 3, the lane farthest east, at +1.9 ps, since
the lane's view needs that signal 357 ps before the clock edge, and the
merge's round-robin state at +13 ps, through 22 cells of which six form a
chain of OA211 gates. Both stay close to the limit. Hold is repaired only
after the clock tree.

Every failing endpoint is a lane chain's ``scan_in`` or ``scan_out``
port. In functional mode these carry the 590 ps budget of the
specification, and the buffered wire from the eastern lanes takes most of
a cycle by itself. ``runs/tile_scan_ports.rst`` traces the worst path.
Meeting it needs a register on each lane chain end at the west end, which
is a change to the RTL.

Results after routing
---------------------

The figures are from the routed layout, extracted, at the slow corner for
setup and the fast corner for hold, with the lane's routed views. The
layout is the top after the lane scan registers were added to the RTL.

=================================================  ===============
Figure                                             Value
=================================================  ===============
worst setup slack at placement, ideal clock        +109.2 ps
worst setup slack at global routing                +100.9 ps
worst setup slack, routed                          +119.1 ps
worst hold slack, routed                           +7.8 ps
total negative slack, routed                       0
gcell edges over the adjusted capacity             9, by one track each
router markers after detailed routing              0
top cell area, without lanes, fill and taps        8,866 um2
fill and decap cells                               807,865
=================================================  ===============

Global routing keeps a quarter of every layer's tracks back, and its
tightest spot is beside the crossbar at 103% of what detailed routing can
fill. Detailed routing of the whole tile takes about half a minute.

Flat timing
-----------

``make flat-timing`` times the tile with every lane linked flat, from the
tile's routed netlist and extraction and the lane's routed views. Setup is
met flat at the slow corner by 35 ps, and hold misses at the fast corner by
30 ps, at the output ports on the early branch (``scan_out[6]``,
``nz_ready[0]``, ``res_data[78]``). Flat timing takes the mean clock
arrival over the lanes' registers as well, which is about 45 ps later at
the fast corner than the mean of the top's own registers that sign-off and
the flow use, so these misses are not seen in the flow.

The lane ports below exceed their budget in ``build/flat/port_budget.csv``,
worst over the eight lanes and both corners. A figure over the budget
means the top needs the lane to meet a larger outside delay than the lane
was built for. The budgets themselves are left as they are.

===============  =========  ========  ========  =========  =============
Port             Direction  Budget    Flat      Over by    Worst lane
===============  =========  ========  ========  =========  =============
``nz_ready``     output     0.700 ns  0.777 ns  77 ps      7
``gq_addr``      output     0.700 ns  0.770 ns  70 ps      7
``gr_data``      input      0.700 ns  0.755 ns  55 ps      0
``rs_data``      output     0.700 ns  0.748 ns  48 ps      7
``gs_data``      output     0.700 ns  0.737 ns  37 ps      7
``gq_tag``       output     0.700 ns  0.735 ns  35 ps      7
``scan_out``     output     0.700 ns  0.732 ns  32 ps      7
``gq_lane``      output     0.700 ns  0.728 ns  28 ps      7
``gs_addr``      input      0.700 ns  0.717 ns  17 ps      0
``nz_data``      input      0.700 ns  0.715 ns  15 ps      3
``gq_valid``     output     0.700 ns  0.709 ns  9 ps       7
``rs_valid``     output     0.700 ns  0.702 ns  2 ps       7
``rs_ready``     input      0 ns min  -0.007    7 ps       3
``st_error``     output     0 ns min  -0.006    6 ps       7
===============  =========  ========  ========  =========  =============

The gather ports of lanes 0 and 7 are the ends of the longest crossbar
legs, and the stream ports of lane 7 sit behind the latest tap. In shift
mode ``scan_en`` reaches lanes 5 and 6 1.47 ns after its 4 ns budget,
since the flow gives it eight cycles.

Not yet done
------------

Sign-off's slack and electrical checks pass on the routed tile (setup
+89 ps, hold +8.8 ps). Its clocks check fails on one item, the port
registers at the slow corner, the earliest of which lies 72 ps before the
mean of 328 ps against a bar of 58.8 ps, with 572 of 1,830 port registers
over it. The fast and typical corners pass. Sign-off's extraction makes
the trunk faster than the flow's estimate does, so the gap is smaller
there than the flow reports. The early branch still misses its 250 ps.
The whole sign-off of the tile waits for the lane's whole run, and the
lane's power is still assumed in the drop estimate.
