Norham-TRSV lane floorplan
==========================

The lane is a hard block of 197.856 x 88.56 um, drawn with its spine edge
to the north. Its two b/1/d banks stand at the west and east ends over the
full depth, and its two x-store banks stand back to back at the middle of
the south edge. All 433 signal ports sit on the north edge on M5, in the
crossbar's bit order, and the supply pins are the M6 straps. The tile
places the lane eight times, the lower row ``R0`` and the upper row
``MX``, so every copy shows the spine the same east-west order.

.. image:: images/lane_placed.png
   :width: 100%

The picture shows the lane after detailed placement, with its M5 and M6
straps and without rows, tracks and rails.

Outline
-------

The depth is set by the b/1/d bank, the width by 53% utilization over
cells and macros at the first synthesis of the lane (21,843 cells, 7,404 of
them registers). Every flop is counted as its scan twin, because the flow
swaps them before placement.

=============================  ==========================================  ===============
Size                           Arithmetic                                  Result
=============================  ==========================================  ===============
core depth                     312 rows x 0.27 um, the first above 84 um   84.24 um
core margin                    8 rows, a multiple of 0.27 and 0.048 um     2.16 um
die depth                      84.24 + 2 x 2.16                            88.56 um
cell area                      synthesis, flops as scan twins              4,420.0 um2
macro area                     2 x 16.72 x 84 + 2 x 16.72 x 42             4,213.4 um2
core width                     (4,420.0 + 4,213.4) / 0.53 / 84.24          193.37 um
core width, on the grid        rounded up to a step of 0.432 um            193.536 um
core sites                     193.536 / 0.054                             3,584
die width                      193.536 + 2 x 2.16                          197.856 um
aspect                         197.856 / 88.56                             2.23
=============================  ==========================================  ===============

The margin of 2.16 um puts the south core edge, where all four SRAMs
stand, on both the row grid and the M4 track grid, so the SRAMs' M4 pins
lie on tracks. The step of 0.432 um is the common multiple of the site
width (0.054 um) and the M5 pitch (0.048 um).

The specification estimated 161 x 89.1 um from 26,000 cells of 0.13 um2
(Norham-TRSV specification, Sizes). The lane has
fewer cells, but 7,404 of them are scan flops of 0.3645 um2, so its cell
area is 30% over that estimate and the lane is 37 um wider. It remains
about twice as wide as deep. The flow keeps the core at 3,584 sites
whatever the netlist, so that the tile's floorplan holds, and the
floorplan check fails if later RTL takes utilization out of 50 to 60%.

Macros
------

The flow finds the SRAMs by master and places them in the order of their
instance names.

=================================  =================  ===========  ====================  =============
Instance                           Master             Orientation  Lower left (um)       Pins face
=================================  =================  ===========  ====================  =============
``u_finisher.g_bank[0].u_sram``    fakeram_256x128    ``MY``       (2.160, 2.160)        east
``u_finisher.g_bank[1].u_sram``    fakeram_256x128    ``R0``       (178.976, 2.160)      west
``u_xstore.g_bank[0].u_sram``      fakeram_256x64     ``R0``       (82.208, 2.160)       west
``u_xstore.g_bank[1].u_sram``      fakeram_256x64     ``MY``       (98.928, 2.160)       east
=================================  =================  ===========  ====================  =============

The fakeram pins are all on the left edge on M4, so ``MY`` turns them to
the east. The x-store banks share the edge at x = 98.928 um, the middle of
the core on the 0.432 um step.

Every macro has a halo of 1.08 um (4 rows) in which the rows are cut, so
no cell touches it. Along each pin edge a soft placement blockage 4.32 um
wide keeps global placement away from the pins. It leaves room for the
pins' wires on M2 to M4 and, after the clock tree, for the hold buffers
that the SRAM inputs need (their hold time is 50 ps, 55 ps with the 10%
derate of a typical-only view). Legalization and repair may still use the
channel.

Pins
----

The pins are 24 nm wide and 0.48 um long on M5, at the north die edge,
between the channels of the two b/1/d banks (x from 23.2 to 174.7 um).
The pin stage sorts the ports by rule, so any instance of the lane, and
any port added later, gets the same order:

#. Ports are grouped by prefix, west to east: ``scan_``, ``nz_``, ``rs_``,
   ``gq_``, ``gs_`` inputs, then ``clk`` and ``rst_n`` at the middle, then
   ``gs_`` outputs, ``gr_``, ``lv_``, ``cfg_`` and ``st_``.
#. Within a prefix, inputs come before outputs, then names in alphabetical
   order, then bits from 0 upward.
#. Each half is spread evenly over the free M5 tracks of its half of the
   span. Tracks within a spacing of an M5 strap are left out.

A port that fits no group stops the pin stage.

=============================  =====  ==================
Group                          Pins   x (um)
=============================  =====  ==================
``scan_``                      9      23.484 to 26.076
``nz_``                        98     26.556 to 59.580
``rs_``                        76     59.916 to 85.452
``gq_``                        18     85.788 to 91.596
``gs_`` inputs                 18     91.932 to 97.596
``clk``, ``rst_n``             2      98.988, 99.084
``gs_`` outputs                130    100.332 to 145.644
``gr_``                        69     145.980 to 169.980
``lv_``                        4      170.316 to 171.324
``cfg_``                       2      171.660 to 171.948
``st_``                        7      172.476 to 174.492
=============================  =====  ==================

The upper row of the tile is mirrored about X, which keeps every x, so the
spine sees this order under all eight lanes.

Power grid
----------

=======  =================  ============  ===========  ===================================
Layer    Shape              Width (um)    Pitch (um)   Joined to
=======  =================  ============  ===========  ===================================
M1, M2   rails on the rows  0.018         0.27         each other
M5       VDD, VSS straps    0.12          6.48         M2 below, M6 above, SRAM M4 pins
M6       VDD, VSS straps    0.288         8.64         M5 below; the supply pins
=======  =================  ============  ===========  ===================================

Each strap set holds one VDD and one VSS strap half a pitch apart. The M5
pitch is 15 steps of 0.432 um, so no cell lies more than 3.24 um of rail
from a strap of either net, and the straps cross every SRAM's M4 supply
stripes, where the macro grid drops its vias. The M6 pitch is 32 rows and
135 M6 tracks, so the straps keep one place relative to the rows in both
orientations. The top feeds the lane from its M7 straps over any of the
M6 straps.

The lane's share of the static drop is 1.0% of the supply (Norham-TRSV
requirements, Targets). The rails between the M5 straps take little of
it. As an estimate, if the lane drew 40 mW at 0.7 V evenly over its core,
3.5 uA/um2, a row's rail pair would carry 0.95 uA per um, and with M1 and
M2 in parallel at 28 ohm/um and a strap of each net every 6.48 um, the
drop at the middle of a rail is 0.14 mV, 0.02% of the supply. The rest of
the share is left to the vias and straps and to the SRAMs, whose current
enters at their M4 stripes. Sign-off measures the drop after routing,
with the SRAMs at 3 and 5 mW.

The routed lane keeps this grid. Its supply pins are the ten VDD and ten
VSS straps on M6, each 193.5 um long across the core, and sign-off feeds
each net over all ten of them, as the top does from M7. Every row is
filled with filler cells after routing, and the taps stay in place. On
the sparse matrix-vector run of the tile bench the lane draws 37.2 mW at
the typical corner, 25.8 mW of it in the SRAMs, and the static drop is
0.57% on VDD (4.0 mV) and 0.53% on VSS, both worst at the x-store banks,
against the lane's share of 1.0% (``runs/lane_signoff.rst``).

Tap cells
---------

``TAPCELL_ASAP7_75t_R`` serves as tap and end cap. With a tap distance of
20 um, taps stand 40 um apart in each row and alternate rows are shifted
by 20 um, and every row piece ends in an end cap. No cell then lies more
than 20 um from a tap in its own row, against the kit's 30 um. The row
pieces beside the macros are all over 60 um long, far from the 14 um
below which a row gets no tap.

Scan
----

Synthesis maps every register to ``DFFHQNx1`` to ``x3``, whose scan twins
are ``SDFHx1`` to ``x3``. After the floorplan the flow replaces each flop
by its twin under the same name, ties ``SE`` to ``scan_en`` and leaves
``SI`` open. After the first global placement it stitches four chains by
location:

* The flops are sorted west to east and cut into four stripes of equal
  count, one a chain, chain 0 at the west end.
* Each stripe is run as a U, down its west half and up its east half, row
  band by row band (bands of 8 rows, alternating in x), so that both ends
  of every chain lie near the north edge.
* ``scan_in[i]`` drives the first flop's ``SI``, each flop's ``QN`` drives
  the next ``SI``, and the last ``QN`` drives ``scan_out[i]``. The tie cells
  that held ``scan_out`` low in the RTL are removed.

The chains have 1,885 or 1,886 flops. ``SDFH`` has only ``QN``, so every flop
inverts: a bit shifted through k flops arrives inverted k times. The
clock gates' test enable is ``scan_en``, which gets a buffer tree in
placement. In the flow, ``scan_en`` is left free and given eight cycles,
so that shift paths get their hold repair; each sign-off mode holds it by
case analysis.

Clock tree
----------

The ``clk`` pin stands at the middle of the north edge, above the x-store
pair. Its sinks are the 7,542 flops, 65 ``ICGx1`` clock gates and the four
SRAM clock pins. Until the tree is built, placement and repair time the
clock as ideal, with 35 ps of setup and 8 ps of hold uncertainty.

The tree is built in stage ``10_clock_tree`` from LVT buffers, a
``BUFx16f`` at the root and ``BUFx4``, ``BUFx8`` and ``BUFx12f`` below it.
Its wires are estimated as M5 wires, on which the tree's upper levels are
routed, because the platform's own clock estimate of 51 ohm/um is more
than twice the resistance of M5. The clock is routed on M4 to M6. The skew
bound of 30 ps keeps the registers on port paths well within 30 ps of
their mean arrival, and the slew aim of 50 ps keeps the clock pins under
the 60 ps that sign-off allows at the typical corner.

=============================  =========================================
Item                           Built
=============================  =========================================
clock buffers                  601 from the tree, 4 for the SRAMs
levels                         6, the last one 509 leaf buffers
sinks a leaf buffer            64 at most
clock wire                     18.8 mm before routing
=============================  =========================================

The SRAM clock pins are taken off the clock net before the tree is built,
so that the tree builder gives them no macro tree of their own, which
would clock them well ahead of the registers. After the tree is built,
each SRAM gets a ``BUFx8`` of its own beside its pin edge, fed from the
same net as the leaf buffer of its nearest register. A fakeram clock pin
loads 25 fF, as much as half a leaf, so hanging it on a leaf net instead
raised that leaf's far clock pins to 65 ps of slew at the typical corner
(``runs/lane_clock_slew.rst``).

Once the tree stands, the flow reads the constraints again with
``clock_tree_built`` set, so that the port budgets count from the mean
arrival of the flops, then repairs setup and hold at both corners. The
table gives the routed lane's tree, measured by ``make lane-tree`` on the
extracted wires of each corner. The arrival is the mean of early and late
at each flop's clock pin.

=========  ============  ============  ==============  ==================
Corner     Mean          Spread of     Worst clock     Farthest port flop
           arrival (ps)  flops (ps)    pin slew (ps)   from the mean (ps)
=========  ============  ============  ==============  ==================
slow       185.4         17.7          51.1            11.3
typical    136.3         13.9          38.5            8.0
fast       109.0         13.8          33.0            6.7
=========  ============  ============  ==============  ==================

The 423 port flops are those that an input other than ``clk`` and
``scan_en`` reaches, or that reach an output. ``make lane-tree`` fails if
one of them lies more than 30 ps from the mean, or if any clock pin, the
SRAMs' included, has more than 60 ps of slew, at any corner. The port
budget counts from the mean arrival, so the top balances its own
registers to the lane's insertion delay, which the lane's timing views
give (``build/lane/views``).

Threshold voltages
------------------

Synthesis may use RVT, LVT and SLVT cells at the slow corner, and repair
may use all three. Both spend SLVT only where a path needs it: the first
synthesis has 1.1% SLVT cells and the placed lane 0.9%. Port
buffers are ``BUFx4_ASAP7_75t_R``. The project script
``scripts/vt_share.py`` counts the cells of a netlist or placed DEF by
threshold voltage, leaving out taps, fillers and decaps, and fails above
32% SLVT.

Port budget
-----------

Every lane port is registered on both sides. One budget serves all eight
lanes in both orientations. It counts from the mean clock arrival at the
lane's registers (``at_mean_arrival`` in the constraints), so clock
insertion and its skew between lanes drop out. The figures below are at
the slow corner with the 5% late derate on cells and nets.

=====================================================  ========
Element                                                ps
=====================================================  ========
period                                                 1176
setup uncertainty                                      35
flop clock to ``QN`` (``SDFHx1``, RVT, 10 fF)          71
flop setup (``SDFHx1``)                                42
``BUFx4`` driving 10 fF                                63
repeated M4/M6 wire over 385 um (specified as 350)      368
spread of port registers about their mean arrival      30
=====================================================  ========

For an input on a gather leg, the outside needs the far register's clock
to output, the spine wire and the register spread, 71 + 368 + 30 = 469 ps.
The lane needs the driving buffer, its own port buffer (about 40 ps), up
to 30 ps of wire to the first register, and setup, 63 + 40 + 30 + 42 =
175 ps. Of the 1176 - 35 = 1141 ps, that leaves 497 ps, split evenly, so
the input delay is 469 + 249 = 718 ps, rounded down to 700 ps. The lane
takes the rounding, because it is closed first and the budget is revised
once from flat timing.

For an output the lane needs clock to output, its port buffer into the
10 fF load and wire, 71 + 60 + 30 = 161 ps, and the outside needs the
wire, setup and spread, 368 + 42 + 30 = 440 ps. The spare 540 ps split
evenly gives an output delay of 1141 - 161 - 270 = 710 ps, also rounded
to 700 ps.

The minimum delays are 0 on both sides. At the fast corner the earliest
outside arrival is the far register's clock to output, 29 ps, plus at
least one repeater, against a spread of 30 ps, so it is never before the
mean arrival. The lane's own earliest output is its clock to output plus
its port buffer, over 40 ps, against 8 ps of hold uncertainty.

The driver is ``BUFx4_ASAP7_75t_R``, a spine repeater's size. The load of
10 fF is a repeater's input and up to 50 um of M4 or M6 wire before it.
The nonzero, result, level, configuration and status ports meet stations
or sequencer registers on the spine, a shorter wire than a gather leg,
and take the same budget. A port whose far register lies beyond about
385 um needs a station on the spine.

In scan shift (10 ns) the delays are 4.0 ns at most and 0 at least. Only
the scan ports carry data then.

The budget stands in the constraints of both modes and in
``signoff/trsv_lane.budget.toml``. The last two columns below are the
placed lane's worst slack against it, at the slow corner for setup and
the worse of both corners for hold, on estimated wires with an ideal
clock. They are no sign-off figures, but they show what the lane leaves
of its share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Bits
     - Far end
     - Outside needs (ps)
     - Budget, func (ns)
     - Placed setup slack (ps)
     - Placed hold slack (ps)
   * - ``rst_n``
     - in
     - 1
     - reset station
     - 469
     - 0 to 0.700
     - 251.4
     - 19.8
   * - ``nz_valid``, ``nz_data``
     - in
     - 97
     - stream station
     - 469
     - 0 to 0.700
     - 214.2
     - 10.0
   * - ``nz_ready``
     - out
     - 1
     - stream station
     - 440
     - 0 to 0.700
     - 274.8
     - 59.2
   * - ``rs_ready``
     - in
     - 1
     - result merge
     - 469
     - 0 to 0.700
     - 111.8
     - 62.9
   * - ``rs_valid``, ``rs_data``
     - out
     - 75
     - result merge
     - 440
     - 0 to 0.700
     - 195.8
     - 59.4
   * - ``gq_credit``
     - in
     - 1
     - crossbar queue
     - 469
     - 0 to 0.700
     - 331.9
     - 23.6
   * - ``gq_valid``, ``gq_lane``, ``gq_bank``, ``gq_addr``, ``gq_tag``
     - out
     - 17
     - crossbar queue
     - 440
     - 0 to 0.700
     - 267.5
     - 56.1
   * - ``gs_valid``, ``gs_addr``
     - in
     - 18
     - crossbar grant
     - 469
     - 0 to 0.700
     - 330.4
     - 10.7
   * - ``gs_data``, ``gs_write_wait``
     - out
     - 130
     - crossbar response
     - 440
     - 0 to 0.700
     - 169.6
     - 57.6
   * - ``gr_valid``, ``gr_tag``, ``gr_data``
     - in
     - 69
     - crossbar response
     - 469
     - 0 to 0.700
     - 234.0
     - 10.0
   * - ``lv_release``, ``lv_finish``
     - in
     - 2
     - release station
     - 469
     - 0 to 0.700
     - 272.5
     - 56.5
   * - ``lv_done``, ``lv_last``
     - out
     - 2
     - sequencer input
     - 440
     - 0 to 0.700
     - 128.8
     - 112.3
   * - ``cfg_start``, ``cfg_mode``
     - in
     - 2
     - control
     - 469
     - 0 to 0.700
     - 233.9
     - 52.0
   * - ``st_error``
     - out
     - 7
     - control
     - 440
     - 0 to 0.700
     - 129.3
     - 101.9
   * - ``scan_en``, ``scan_in``
     - in
     - 5
     - tile scan ports
     - 469
     - 0 to 0.700
     - 274.2
     - 10.2
   * - ``scan_out``
     - out
     - 4
     - tile scan ports
     - 440
     - 0 to 0.700
     - 123.7
     - 68.7

The outside figures are those of a full gather leg, the longest wire that
any lane port crosses; the flat timing of the tile replaces them. Note that
``rs_ready`` is read through five gates before its register, by design of
the result buffer, so it uses the most of its share.

Revised budget
~~~~~~~~~~~~~~

The budget above was revised once, from the flat timing of the first routed
tile (run ``flat_first``, ``runs/flat_timing.rst``). For each lane port the flat
script gives the outside delay that the lane would have seen alone for the same
arrival or required time at its boundary cell, worst over the eight lanes, both
corners and every bit. The new budget is that figure with 20 ps to spare on the
maximum, rounded up to 5 ps, and 5 ps on a negative minimum. A negative minimum
is a top register that captures after the lane's mean arrival, so the lane
must hold its output that much longer.

In shift mode the budget stays at 4.0 ns, but ``scan_en`` reaches every lane
unregistered over the spine and takes 5.715 ns (flat 5.695 ns), and the outputs
with a negative minimum keep it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Flat max (ns)
     - Flat min (ns)
     - Budget, func (ns)
   * - ``rst_n``
     - in
     - 0.294
     - 0.050
     - 0 to 0.315
   * - ``nz_valid``, ``nz_data``
     - in
     - 0.667
     - 0.058
     - 0 to 0.690
   * - ``nz_ready``
     - out
     - 0.682
     - 0.005
     - 0 to 0.705
   * - ``rs_ready``
     - in
     - 0.528
     - 0.068
     - 0 to 0.550
   * - ``rs_valid``, ``rs_data``
     - out
     - 0.717
     - -0.019
     - -0.025 to 0.740
   * - ``gq_credit``
     - in
     - 0.658
     - 0.036
     - 0 to 0.680
   * - ``gq_valid``, ``gq_lane``, ``gq_bank``, ``gq_addr``, ``gq_tag``
     - out
     - 0.741
     - 0.052
     - 0 to 0.765
   * - ``gs_valid``, ``gs_addr``
     - in
     - 0.722
     - 0.018
     - 0 to 0.745
   * - ``gs_data``, ``gs_write_wait``
     - out
     - 0.724
     - 0.003
     - 0 to 0.745
   * - ``gr_valid``, ``gr_tag``, ``gr_data``
     - in
     - 0.739
     - 0.039
     - 0 to 0.760
   * - ``lv_release``, ``lv_finish``
     - in
     - 0.338
     - 0.045
     - 0 to 0.360
   * - ``lv_done``, ``lv_last``
     - out
     - 0.612
     - 0.009
     - 0 to 0.635
   * - ``cfg_start``, ``cfg_mode``
     - in
     - 0.411
     - 0.043
     - 0 to 0.435
   * - ``st_error``
     - out
     - 0.625
     - -0.008
     - -0.015 to 0.645
   * - ``scan_in``
     - in
     - 0.604
     - 0.064
     - 0 to 0.625
   * - ``scan_out``
     - out
     - 0.708
     - -0.050
     - -0.055 to 0.730


Flow
----

You place the lane with ``make lane-place`` and route it with ``make
lane-route``. Each stage is one run of the router on the previous stage's
database, and writes a database and a DEF under ``build/lane``. The tools
that run each step are listed in ``tools/README.rst``.

==========================  ================================================================
Stage                       Work
==========================  ================================================================
``synth``                   synthesis at the slow corner, SRAM Liberty last
``1_floorplan``             die, rows and routing tracks
``2_scan_swap``             every flop to its scan twin, ``SE`` to ``scan_en``
``3_macros``                SRAM placement and pin-edge channels
``4_taps``                  row cutting round the macros, taps and end caps
``5_grid``                  supply connections, rails, straps and SRAM vias
``6_pins``                  signal pins in the crossbar's bit order
``7_global_place``          timing-driven global placement
``8_scan_stitch``           four chains by location
``9_detail_place``          port buffers, repair, legalization and reports
``10_clock_tree``           clock tree, SRAM clock buffers, setup and hold repair
``11_global_route``         global routing, repair on its parasitics, incremental routing
``12_detail_route``         detailed routing, router markers, fill
``13_eco``                  hold and setup repair on sign-off's parasitics, routing of the changes
==========================  ================================================================

The global routing stage stops if any route overflows. Judge a layout there
first: go on to detailed routing only with no overflow and setup and hold
nearly met on the global routes. The detailed routing stage stops if the
router leaves a marker. Every row is then filled with ``FILLER`` and
``FILLERxp5`` cells of the neighbouring threshold voltage, and the taps
stay where they stand.

The ECO stage reads sign-off's parasitics of the routed layout from
``build/signoff/lane_timing/parasitics`` where they are newer than that
layout, and extracts its own otherwise, so a new netlist never meets the
parasitics of an old one. It repairs hold to 5 ps and setup to 10 ps, takes
the wires off every net whose pins changed or moved, routes those nets and
fills the rows again. Its database is the final layout.

The hand-off files are made from the final layout:

==========================================  ============================================================
File                                        Contents
==========================================  ============================================================
``build/lane/final/trsv_lane.odb``          final database, and its DEF ``trsv_lane.def``
``build/lane/final/trsv_lane.gds``          GDS, cells as instances, SRAMs as black boxes
``build/lane/views/trsv_lane.lef``          abstract, every used layer blocked over the die
``build/lane/views/trsv_lane_slow.lib``     timing view at SS, also ``_fast`` (FF) and ``_typical`` (TT)
``build/lane/views/trsv_lane_slow.spef``    extracted parasitics, also ``_fast`` and ``_typical``
``build/lane/views/trsv_lane.v``            netlist without taps and fillers
``build/lane/views/trsv_lane.sdc``          the functional constraints
==========================================  ============================================================

``make lane-gds`` streams the GDS with KLayout and the platform's layer
map. It stops if the routed signal vias of the DEF do not all reach the
GDS, which is what happens when the reader misses the technology LEF.
``make lane-views`` writes each timing view in a session with that corner
alone, from a copy of the constraints without ``set_driving_cell``, which
would count the driving cell into every arc, and with ``scan_en`` free, so
that the scan ports keep their arcs. ``make lane-routed-picture`` draws
the routed lane.

.. image:: images/lane_routed.png
   :width: 100%

A stage is redone when the SHA-256 of its inputs changes: its script, the
common scripts, the settings, the functional constraints, the hooks, the
previous stage's database, and the tool versions and library lists. Dates
do not count, so touching a file redoes nothing, and a stage that writes
the same database as before stops the run there. ``make LANE=DIR`` builds
in another folder.

The checks hold the placed lane to its targets:

* ``make lane-check`` reads each mode's constraints on the placed lane and
  fails on a warning while reading them (such as a name that matches
  nothing), on an unconstrained endpoint, a port without a delay or an
  unclocked register, on a supply pin off its net or a supply net in
  pieces, on a macro that is not fixed inside the core, off the
  manufacturing grid or overlapping another, and on an illegal placement.
* ``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
  placed DEF and the settings: routing on M2 to M6, signal pins on M5 and
  supply pins on M6, utilization 50 to 60% and an aspect of 1.6 to 2.4,
  each SRAM's place and orientation, its halo free of cells and its
  channel, every signal pin on the north edge in the group order with the
  clock within 2 um of the middle, four chains from ``scan_in`` to
  ``scan_out`` that cover every scan flop once and differ by at most one
  flop, and a ``scan_en`` tree of at most 64 loads a net that reaches every
  scan flop and clock gate.
* ``make vt-share`` measures the SLVT share of the synthesized and the
  placed netlist.
* ``make lane-lec`` proves the stitched, placed netlist equal to the RTL
  with ``scan_en`` held low and the scan outputs removed from both.
* ``make lane-early`` runs sign-off's early checks on the placed DEF.

``make lane-ci`` runs all of these, in about five minutes from a clean
checkout.

For the routed lane, ``make lane-tree`` checks the clock tree at each
corner, as described under Clock tree. Sign-off's timing checks run
between layouts with ``signoff run signoff/trsv_lane.toml --only
slack,electrical,clocks --out build/signoff/lane_timing``, and the whole
run once a layout passes them.
