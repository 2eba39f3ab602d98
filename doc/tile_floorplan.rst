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

The lane's M6 supply pins are cut into pieces of 5.4 um, 36 a strap.
The drop solver charges a block's current at the middle of each of its pin
shapes, so with one shape a strap each lane's current went up the one M7
strap above its middle, and the top read 3.2% of drop. The pieces spread
it along the strap, and pdngen drops a via array onto each piece under
every M7 strap.

The drop estimate (``make tile-ir``) runs the same solver as sign-off, in
OpenROAD on the placed DEF, with the kit's resistances (M8 and M9 as M7),
at the typical corner's 0.7 V. It feeds the bump array of *Norham-TRSV
integration notes*, 16 x 5 sites at a pitch of 50 um centred on the die
with VDD and VSS alternating, at the M9 straps of each rail that lie
wholly under a 16 um pad, as ``signoff/trsv_tile.toml`` does. Each lane
draws the power of the lane's own sign-off run, 37.5 mW of which 25.8 mW
is its SRAMs.

=====  ===========================  ================================  ===========
Rail   Estimate, 9_detail_place     Sign-off, ``tile_signoff_pins``   Top's share
=====  ===========================  ================================  ===========
VDD    0.89%                        0.70% (4.9 mV)                    1.5%
VSS    1.07%                        0.82% (5.8 mV)                    1.5%
=====  ===========================  ================================  ===========

The estimate charges the top's cells with their vectorless power, and
sign-off with the SpMV workload's. ``runs/tile_grid_drop.rst``
records how the grid got here.

Clocks
------

Release 1.1 clocks the spine through an H-tree. Release 1.0.1 chained its
trunk from the west root through the four columns, so each column's tap
came one trunk stage after the one before, 204.1 ps apart from first to
last at the slow corner and 156.6 ps at the fast one, and the top's
registers spread over 348.7 to 574.8 ps at the slow corner (226.1 ps).
Registers of columns 2 and 3 and the lanes balanced against their taps
were clocked up to 100 ps after those of column 1, and hold padding made
up for it (run ``tile_clock_before``, ``make tile-clock-measure`` on the
release's routed layout).

H-tree
~~~~~~

``clk`` enters at y = 135.4 um on the west edge. Every buffer of the tree
is a ``BUFx16f`` in LVT on the middle row of the spine (y = 136.1 um),
and every wire between them runs on M6, which the router's layer setting
holds them to.

=========================  ===================================  ==============  ==================
Cell                       x (um)                               Drives          Wire
=========================  ===================================  ==============  ==================
``clk_root``               3.0                                  the repeater    204.1 um
``clk_trunk_0``            207.2                                the split       204.1 um
``clk_trunk_middle``       411.3                                both arms       208.2 um each way
``clk_trunk_west``         203.1                                taps 0 and 1    104.1 um each way
``clk_trunk_east``         619.5                                taps 2 and 3    104.1 um each way
``clk_tap_0`` to ``_3``    99.0, 307.2, 515.4, 723.7            its column      the tree builder's
=========================  ===================================  ==============  ==================

The split stands midway between the ``clk`` pins of columns 0 and 3, and
each arm midway between its two columns. Every tap therefore ends the same
five buffers and 720.5 um of wire, and each buffer of a level drives the
same wire and load as its twin, so the taps are balanced by construction.
What is left between them comes from the four trees' loads on the tap
buffers and from the router's detours. The trunk nets carry a rule of
twice the width and spacing on M6, but the router tapers every M6 segment
of them to the default width, so the trunk is drawn at the default width
and the derivation below takes it so.

Latency to the taps
~~~~~~~~~~~~~~~~~~~

``scripts/htree_estimate.py`` derives each level's delay from the kit's
Liberty tables of ``BUFx16f`` (LVT) at each corner, with the wire and the
next buffer's pin as its load, and the wire's delay as a distributed line
(0.38 RC, plus 0.69 R times the far load) with the platform's M6 values
of 11.9 ohm and 0.176 fF a micron. A tap's own load is taken as 30 fF.

===========================  ===============  ===============  ===============
Level, cell + wire           slow (SS)        typical (TT)     fast (FF)
===========================  ===============  ===============  ===============
root                         35.5 + 36.6 ps   26.8 + 36.9 ps   21.5 + 37.4 ps
repeater                     48.6 + 36.6 ps   36.0 + 36.9 ps   27.9 + 37.4 ps
split                        62.7 + 38.0 ps   45.7 + 38.3 ps   35.2 + 38.8 ps
arm                          51.9 + 10.5 ps   37.7 + 10.6 ps   29.0 + 10.9 ps
tap                          39.2 ps          28.5 ps          22.0 ps
tap output, derived          359.6 ps         297.4 ps         259.9 ps
tap output, routed           297.8 to 305.0                    210.2 to 216.3
===========================  ===============  ===============  ===============

The routed figures come from the flow's extraction of run ``tile_h_tree``.
The derivation lies 18% high. The extraction gives the trunk about 0.13
fF a micron (161 fF in all) against the 0.176 of the platform's table, and
the buffers see sharper input edges than the derivation's widened ones.
The twin buffers of each level see the same tables, and a tap buffer's
delay moves by about 0.35 ps for each femtofarad of load at the slow
corner, so the taps were expected within a few picoseconds of each other.
They lie 7.2 ps apart at the slow corner and 6.1 ps at the fast one,
against a target of 20 ps.

Trees below the taps
~~~~~~~~~~~~~~~~~~~~

Every sink on ``clk``, port registers, clock gates and lanes included,
goes to the tap of the column nearest to it. The trees behind the 97
clock gates are built first and the four taps' trees then in one call of
the tree builder, with a skew limit of 30 ps so that it spends no skew on
timing. The builder takes SLVT for the 318 buffers of the gated trees
(release 1.4.1), to
balance them against the free branches. Once built, the trees are marked
so that repair neither resizes their cells nor swaps their threshold
voltage.

Each lane's ``clk`` pin is a sink whose insertion delay the lane's timing
view gives (169 to 256 ps at the slow corner by input slew, a mean of
193.9 ps at its flops). The builder delays the top's registers of the
column by about that much, so that a path across a lane boundary sees
about the same latency at both ends. All four columns balance against the
same lane view. The builder held each tree within 36 ps, its limit with a
reserve for routing, and the trees' means differ by up to 21 ps, so the
top's registers spread over 39.3 ps at the slow corner and 16.9 ps at the
fast one, against a target of 60 ps at the slow corner.

=====================================  ==================  ==================
Figure, routed, flow's extraction      slow (SS)           fast (FF)
=====================================  ==================  ==================
taps                                   297.8 to 305.0 ps   210.2 to 216.3 ps
mean latency, all 7,589 registers      559.6 ps            370.4 ps
earliest and latest register           538.1 to 577.5 ps   361.1 to 378.0 ps
port registers from the mean of all    17.9 ps             7.6 ps
``clk_axi`` registers from ``clk``'s   +49.3 ps            -26.1 ps
worst clock pin slew                   37.8 ps
=====================================  ==================  ==================

The port budgets and sign-off's skew bar count from the mean arrival at
the top's registers. A port register is clocked like any other register
of its column, so it lies within the spread of all of them. The flow's
clock check holds it to 5% of the period (58.8 ps) about that mean at
both corners. Note that the timer gives an input port's hold path no
credit for the clock path that the reference register shares with the
capturing register, so each such path pays the derates on the whole
latency, about 24 ps at the fast corner, and takes hold padding for it.

``clk_axi``
~~~~~~~~~~~

``clk_axi`` is ``clk`` divided by two outside the tile and comes to its
pin aligned with ``clk``. Its 204 registers sit at the west end and get a
tree of their own from the pin, which alone ends about 350 ps before
``clk``'s registers at the slow corner. Every path between the two clocks
is timed as a single-cycle path of ``clk``, so it would need that much
hold padding. A chain of ``BUFx2`` (LVT) between the pin and the tree's
root delays ``clk_axi``. The flow adds one buffer at a time while each
brings the larger of the slow and the fast corner's offsets from the mean
of ``clk``'s registers down, and stops at 23. ``clk``'s latency holds
about 110 ps of trunk wire, whose delay changes little with the corner,
while the chain is all cells, so the two cannot meet at both corners.
Routed, ``clk_axi``'s registers come 49.3 ps after ``clk``'s at the slow
corner and 26.1 ps before them at the fast one.

Scan shift
~~~~~~~~~~

In scan shift both pins carry the same 10 ns clock, and the same trees
serve. The shift paths go from a flop's ``QN`` to the next flop's ``SI``
along chains stitched by location, so neighbours on a chain mostly share
a leaf buffer, and only 495 hold buffers remain on them (3,675 in release
1.0.1). Chain 35 runs on ``clk_axi`` alone.

Power and drop
~~~~~~~~~~~~~~

The H-tree adds 1,241 um of M6, 161 fF in the extraction, nine
``BUFx16f`` and, at ``clk_axi``, 23 ``BUFx2``. A full swing of 161 fF at
850 MHz and 0.7 V costs about 0.07 mW. The tree's power is in the leaf
nets and the registers' clock pins (see *Norham-TRSV integration notes*,
Power). The tree's cells stand on the spine's rows under the M7 and M8
mesh, and sign-off's drop check on the routed tile counts them.

Checks
~~~~~~

The stage checks the tree after repair (``flow/tile/clock_check.tcl``).
It holds the port registers to 5% of the period or 30 ps about the mean
arrival of all the top's registers at both corners and every register
clock pin to a slew of 60 ps at the slow corner, which is stricter than
sign-off's typical corner. It reports the taps, the spread of the top's
registers, the offset of ``clk_axi``'s registers and the worst hold slack
into the lanes. *Design review* lists the review of this plan,
rows 20 to 29.

Scan
----

The flow swaps each of the top's flops for its scan twin after the
floorplan and stitches the chains by location after global placement.
The 64 registers at the ends of the lanes' chains stay plain flops, so
that they shift the lanes' data in both modes. The flops on ``clk`` are
cut into three horizontal bands whose counts differ by one at most, one
for each of chains 32 to 34, and those on ``clk_axi`` form chain 35.
Each chain runs east along the lower half of its band and back west along
the upper half, so both of its ends lie beside the scan ports. Chains 32
to 34 hold 2,508 or 2,509 flops and chain 35 holds 204. The lanes'
chains 0 to 31 pass from the tile ports through their end registers to
the lanes and back, as the RTL wires them.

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
``10_clock_tree``         builds the H-tree, the taps' trees and the clk_axi delay, repairs
``11_global_route``       routes globally, repairs on the routes and reports
``12_detail_route``       fills the rows, routes in detail, extracts and reports
``13_eco``                repairs hold to 4 ps and setup on the routed layout, routes the changes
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

The figures are from the routed layout of run ``tile_h_tree`` (release
1.1), extracted by the flow, at the slow corner for setup and the fast
corner for hold, with the lane's budget views.

=================================================  ===============
Figure                                             Value
=================================================  ===============
worst setup slack at placement, ideal clock        +72.7 ps
worst setup slack at global routing                +22.9 ps
worst setup slack, routed                          +43.7 ps
worst hold slack, routed                           +12.9 ps
total negative slack, routed                       0
gcell edges over the adjusted capacity             101, by one track each
router markers after detailed routing              0
top cells, placed, without fill, decaps and taps   42,934
of which hold buffers                              2,800
fill and decap cells                               735,474
=================================================  ===============

Global routing keeps a quarter of every layer's tracks back, and the
edges over that capacity all have free tracks. Layout added 15,801 cells
to the 27,133 of synthesis and took 518 of them out, by
``scripts/cell_count.py``:

===============================  ==============  ==============  =============  ===============  ======  ===========
Kind                             7_global_place  9_detail_place  10_clock_tree  11_global_route  13_eco  In the last
===============================  ==============  ==============  =============  ===============  ======  ===========
synthesized logic                -317            -170            -31                                     26,615
timing rebuffering in placement  +11,618         -315            -25                                     11,278
slew and load buffers                            +346                           +14                      360
hold buffers                                                     +1,354                          +1,446  2,800
port buffers                                     +1,092                                                  1,092
remapped logic                                   +156            +35                                     191
clock tree buffers                                               +595                                    595
register copies                                  +3                                                      3
all cells                        38,434          39,546          41,474         41,488           42,934  42,934
===============================  ==============  ==============  =============  ===============  ======  ===========

Release 1.0.1 had 68,903 cells here. The design-rule repair at global
route added 18,453 buffers there for crosstalk, which no limit asks for,
and hold repair 11,164 for the spread of the chained trunk and the margins
of each stage (``runs/tile_repair_buffers.rst``).

Flat timing
-----------

``make flat-timing`` times the tile with every lane linked flat, from
sign-off's routed netlists and extracted parasitics of both levels (each
lane instance's SPEF read by its path), at the slow and fast corners in
both modes. It counts the tile's port budgets from the mean clock arrival
at the top's own registers, as sign-off does, and gives for each lane port
the outside delay that the lane would have seen alone, worst over the
eight lanes. ``scripts/port_budget.py`` sets that against the lane's
budget.

On the first routed tile (run ``flat_first``) setup and hold were met flat
(setup +91 ps, hold +4 ps), and 156 port bits at 11 lane ports exceeded the
first budget of 0.700 ns, by up to 41 ps (``gq_addr``). The budget was
revised once from those figures, as *Norham-TRSV lane floorplan*, Revised
budget, gives, and both levels were closed again against it.

The tile closed again on the lanes' own views still put 56 port bits over
the revised budget, by up to 50 ps at ``gs_data`` (run ``flat_pins``),
because a lane that beats its budget on a port leaves the top free to
spend the difference. The budget is not revised again. Instead the tile's
layout stages read a view of the lane whose arcs to ``clk`` are those that
the budget allows (``scripts/budget_view.py``, in ``flow/tile/tile.mk``),
so that the top keeps every leg within its share. Sign-off still times
the top against the lane's own views. ``runs/flat_timing.rst`` gives the
figures of each run.

Open items
----------

The open sign-off items stand in ``tb/pending``, and *Norham-TRSV
release notes* lists the known weaknesses.
