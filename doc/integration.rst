Norham-TRSV integration notes
=============================

Norham-TRSV is a hard tile of 822.5 x 272.2 um, and the accelerator
places 32 of them. Eight copies of the lane (``trsv_lane``) stand in two
rows of four on either side of a central spine, which holds the top
(``trsv_tile``). All signal pins sit at the west end of the spine, on M4
and M6. The tile routes signals on M1 to M7 and carries power on M8 and
M9, so no chip wiring may cross it on M1 to M9. The ports, stream formats
and registers are given in *Norham-TRSV interface*, and the design in
*Norham-TRSV specification*.

These notes describe release 1.4.1, a layout of the lane and the tile
from the RTL that holds release 1.2's error interrupt (*Norham-TRSV error
interrupt ECO*), release 1.3's fix of an AXI reset at a start
(*Norham-TRSV AXI reset ECO*), release 1.4's mend of the solve
throughput and release 1.4.1's clock gates on the crossbar's backlog.
The ports, the register map and the views' pins are those of release
1.2. ``irq`` is raised on done or on error.
Set ``CTRL.ERR_IRQ_EN`` for the error interrupt, and write 0 to ``CTRL``
bit 2 from software written for release 1.1, which ignored it
(*Norham-TRSV interface*, Interrupt). ``irq`` is a register on
``clk_axi`` and toggles during scan shift and capture, so hold it off at
the chip level in test modes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``clk_axi``
     - 2.352 ns (425 MHz), ``clk`` divided by 2
     - 10 ns

Both clocks have a 50% duty cycle. Every rising edge of ``clk_axi`` must
reach the tile's pin together with a rising edge of ``clk``, because the
tile times every transfer between the two as a single-cycle path of
``clk`` with no offset between the edges. Any offset that the divider and
the chip's clock wiring leave must therefore be covered in the chip's own
timing. In scan shift both pins carry the same 10 ns clock.

The port budgets count from the mean clock arrival at the top's own
registers, not from the pins. Balance the chip's clock tree against the
``clk`` figure below, and deliver ``clk_axi`` aligned with ``clk`` at the
pins rather than balanced against its own registers. Inside the tile a
chain of buffers delays ``clk_axi`` toward ``clk``'s registers, so the
``clk_axi`` registers take their edge 12.0 ps after the ``clk`` registers
at the slow corner, 22.3 ps before them at the typical corner and 44.6 ps
before them at the fast corner, and the AXI4-Lite budgets count from that
edge.

===============================================  ============  ============  ============
Figure                                           slow (SS)     typical (TT)  fast (FF)
===============================================  ============  ============  ============
``clk`` pin to the mean of the top's registers   568.8 ps      446.8 ps      377.2 ps
``clk_axi`` pin to the mean of its registers     580.8 ps      424.5 ps      332.6 ps
lane ``clk`` pin to the mean of its flops        194.2 ps      141.7 ps      113.1 ps
===============================================  ============  ============  ============

The figures are the means of sign-off's ``clocks`` check on its
extraction of release 1.4.1's tile and lane in the release run
``release_1_4_1``. The spine's clock is an H-tree, so the top's registers
spread over 41.9 ps at the slow corner and 23.3 ps at the fast one in the
flow's extraction (*Norham-TRSV floorplan*, Clocks), and sign-off puts
every port register within 21.1 ps of the mean.

Resets
------

Both resets are synchronous and active low, and the tile has no reset
synchronizer. Release each reset synchronously to its own clock, and keep
both clocks running while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sampled on
     - Hold low at power-up
     - Inside the tile
   * - ``rst_n``
     - ``clk``
     - at least 8 rising edges of ``clk``
     - registered at the west end and stretched, so that the core stays in
       reset for at least 8 cycles after ``rst_n`` is sampled high, then
       sent to every lane and to the top's core logic with equal depth
   * - ``axi_rst_n``
     - ``clk_axi``
     - at least 8 rising edges of ``clk_axi``
     - registered on ``clk_axi``, resets the register block alone

Every output is known, and every valid and ready is low, from the eighth
edge of its clock after its reset is first sampled low. At power-up,
assert both resets, hold each for at least eight edges of its clock and
release them in either order. Wait until ``STATUS.CORE_RESET`` reads 0
before you write ``START``, because an earlier start is refused with
SLVERR and sets ``ERROR.START_REFUSED``. ``nz_ready`` stays low until
then.

Outside power-up, ``rst_n`` sampled low at a single edge resets the whole
core, since the tile stretches it. The stream ports then take no beat and
send no result from the 5th edge after the edge that first samples
``rst_n`` low until at least the 8th edge after the edge that first
samples it high. A core reset alone discards every beat and result in
flight, so the producer must send the interrupted operation again from
its loads. An AXI reset alone leaves a running operation to finish with
its latched configuration. ``STATUS.DONE`` then reads 0 until that
operation ends and is set as usual, and it stays 0 for an operation that
ends while the AXI reset is in effect. After scan shift, apply both resets
as at power-up. Reset the AXI master and interconnect with ``axi_rst_n``,
so that no half of a write is left to pair with the next write.

A ``START`` that the block takes at or before the edge that first
samples ``axi_rst_n`` low runs exactly once, and from the end of the
reset ``BUSY`` reads 1 while it runs and a second ``START`` is refused
(*Norham-TRSV interface*, Registers, AXI reset and a start). ``START``
writes therefore need no gating against the AXI reset. Releases 1.0 to
1.2 lack this and need such gating (*Norham-TRSV release notes*, Release
1.2).

Port timing
-----------

The tile is closed against the budgets below, at both corners and in both
modes. Each delay counts from the mean clock arrival at the top's
registers of the port's clock, as the clock table gives it, and every
minimum is 0. Every input is driven as by ``BUFx2_ASAP7_75t_R``, and every
output drives 5 fF. The clocks carry 35 ps of setup and 8 ps of hold
uncertainty and 5% of early and late derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``nz_valid``, ``nz_data`` in, ``nz_ready`` out
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``axi_rst_n`` and the AXI4-Lite port
     - ``clk_axi``
     - 940 ps
     - 940 ps
   * - ``rst_n``
     - ``clk``
     - 590 ps
     -
   * - ``irq``
     - ``clk_axi``
     -
     - 590 ps
   * - ``scan_en``, chains 0 to 34 in functional mode
     - ``clk``
     - 590 ps
     - 590 ps
   * - chain 35 in functional mode
     - ``clk_axi``
     - 590 ps
     - 590 ps
   * - every port in scan shift
     - the shift clock of its port
     - 4 ns
     - 4 ns

Functional mode holds ``scan_en`` at 0. In shift mode ``scan_en`` is free,
so that the enable tree and the capture paths are timed against the shift
clock.

In the release run ``release_1_4_1`` the tile's own sign-off met setup
with 41 ps and hold with 4.8 ps to spare, and the lane's with 94 ps and
4.4 ps. Timed flat with every lane linked in, the tile met setup with
41 ps and hold with 5 ps to spare, every lane port lay within its
budget, and with the SRAMs' hold checks at the library's figures the
worst hold at an SRAM input had 21 ps to spare.

Scan
----

Scan is full, with clock gating. ``scan_en`` is the shift enable and the
test enable of every clock gate, and it drives a buffer tree at both
levels. Shift runs at 10 ns on both clock ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - 0 to 31, lane i on 4i to 4i+3
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - 2,031 or 2,032 in the lane, and a register at the west end on the
       way in and on the way out
   * - 32 to 34
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk``
     - 2,551
   * - 35
     - ``scan_in[35]``, ``scan_out[35]``
     - ``clk_axi``
     - 206 (204 in release 1.1)

The ASAP7 scan flops have only a QN output, so data is inverted once for
each flop of a chain, and a chain of odd length returns its data inverted.
The order of the flops comes from the stitched netlist. ``make
scan-shift`` traces every chain from it, with its length and inversion, in
``build/checks/scan_tile/chains.json``, and shifts through each one in
simulation. The RTL ties ``scan_out`` low, and the chains exist only after
placement.

Power
-----

The tile has one supply (``VDD`` and ``VSS``), so both rails carry the
same current. Its M8 and M9 mesh is fed at assumed bump sites, an array of
16 x 5 sites at a pitch of 50 um centred on the die, with ``VDD`` and
``VSS`` alternating in both directions. Each bump feeds the M9 straps of
its rail that lie wholly under its 16 um pad, three at most. The exact
sites belong to the chip's bump plan. If that plan feeds the tile more
sparsely, the static drop must be analysed again with the real sites.

=====================================  ===============  ===============
Part, typical corner                   SpMV (mW)        Solve (mW)
=====================================  ===============  ===============
one lane                               38.3             35.3
of which the lane's four SRAMs         25.8             25.8
of which the lane's clock tree         1.6              1.5
top cells                              22.4             16.2
of which the top's clock tree          3.8              3.5
tile, eight lanes and the top          328.7            298.4
=====================================  ===============  ===============

Both rails carry the tile's current, about 470 mA at 0.7 V on SpMV. The
figures come from sign-off's power check on release 1.4.1's tile and
lane in the release run ``release_1_4_1``, on the bench's SpMV and solve
workloads (release 1.4's top drew 23.1 and 16.9 mW, and release 1.0.1's
27.1 and 18.9 mW). In the tile's own run each lane counts with the lane's SpMV figure, so the
solve's tile total is the top's solve figure with eight times the
lane's. Leakage is 0.5 mW a lane and 0.07 mW in the top. The SRAM figures rest on the specification's
assumption (see below), so every total here is an estimate.

The static drop is held to 2.5% of the supply on each rail, 1.0% in the
lane and 1.5% in the top. Drop above the tile's M9 is the chip's.

=======  ==========  ====================  ====================  ==========================
Level    Share       ``VDD``               ``VSS``               Run
=======  ==========  ====================  ====================  ==========================
lane     1.0%        0.57%                 0.53%                 ``release_1_4_1``
top      1.5%        0.72%                 0.83%                 ``release_1_4_1``
=======  ==========  ====================  ====================  ==========================

The lane's worst drop lies at its x-store SRAMs and the top's in the
middle of the spine, at the clock trunk. The two add to at most 1.36% on
a rail.

Hand-off views
--------------

``make handoff`` gathers every file that the chip needs into
``build/handoff``. It builds the lane's views and GDS, then the tile's
final layout and its GDS with the eight lanes merged, and checks that
every lane in that GDS carries the lane's own layout. It then writes the
tile's abstract and timing views and reads each view back against the
routed tile, writes both levels' constraints with their reference pins
resolved and checks them against the project's own, and runs flat timing
with the port budget table. Last, it copies the files and writes
``MANIFEST.txt``, which gives each file, the build file it came from and
its SHA-256.

In release 1.4.1 the tile's files come from ``build/tile/final`` and its
sign-off run, and the lane's from ``build/lane``. ``make handoff`` and
``make signoff`` take the latest release's tile (``RELEASE_TILE`` in the
``Makefile``). In the release run ``release_1_4_1`` the hand-off wrote 41
files, and the tile's Liberty check found none of its 2,196 figures a
comparison out of bounds. Release 1.4's views build from commit
``77c69bf``, release 1.3's from ``b18e354`` and release 1.2's from
``ce5de82``.

Run the whole sign-off of both levels (``make signoff``) first, because
the tile's views, the resolved constraints and flat timing read the
routed databases, netlists and parasitics that only sign-off's whole runs
write. ``make handoff`` stops without them, and it stops if any file is
missing, if any check fails, if flat timing ran on parasitics estimated
from placement, or if sign-off's files are older than the final layouts.
A failed hand-off leaves no ``build/handoff`` behind.

=====================================================  ==================================================
File in ``build/handoff``                              Contents
=====================================================  ==================================================
``trsv_lane/trsv_lane.lef``                            lane abstract, every used layer blocked over the die
``trsv_lane/trsv_lane.gds``                            lane layout, cells as instances, SRAMs as black boxes
``trsv_lane/trsv_lane_slow.lib``                       lane timing view at SS, also ``_fast`` (FF) and
                                                       ``_typical`` (TT)
``trsv_lane/trsv_lane.v``                              lane netlist without taps and fillers
``trsv_lane/trsv_lane_slow.spef``                      lane parasitics, also ``_fast`` and ``_typical``
``trsv_lane/trsv_lane_func.sdc``                       lane constraints as the project keeps them, also
                                                       ``_shift``
``trsv_lane/trsv_lane_func_slow.sdc``                  lane constraints of one mode and corner with the
                                                       reference pin resolved, also ``func_fast``,
                                                       ``shift_slow`` and ``shift_fast``
``trsv_tile/trsv_tile.gds``                            tile layout with the eight lanes merged
``trsv_tile/trsv_tile.lef``                            tile abstract: outline, signal pins on the west
                                                       edge, VDD and VSS on M8 and M9, M1 to M7 blocked
``trsv_tile/trsv_tile_slow.lib``                       tile timing view at SS, also ``_fast`` and
                                                       ``_typical``
``trsv_tile/trsv_tile_views.sdc``                      the functional constraints that the views were
                                                       written with
``trsv_tile/liberty_check.txt``                        the views read back against the routed tile
``trsv_tile/trsv_tile.v``                              tile netlist, the top with ``trsv_lane`` as a module
``trsv_tile/trsv_tile.spef``                           parasitics of the top alone, one file for every corner
``trsv_tile/trsv_tile_func.sdc``                       tile constraints as the project keeps them, also
                                                       ``_shift``
``trsv_tile/trsv_tile_func_slow.sdc``                  tile constraints of one mode and corner with the
                                                       reference pins resolved, also ``func_fast``,
                                                       ``shift_slow`` and ``shift_fast``
``budget/trsv_lane.budget.toml``                       the lane port budget set
``budget/port_budget.txt``, ``port_budget.csv``        each lane port's budget against its worst flat figure
                                                       over the eight lanes, with the lane and the slack
``timing/timing_func_slow.txt``, ``.log``              flat timing, worst setup and hold and the worst paths,
                                                       also ``func_fast``, ``shift_slow`` and ``shift_fast``
=====================================================  ==================================================

Place the tile by ``trsv_tile.lef`` and time it by its Liberty views. The
views were written one corner a session from the routed tile with
sign-off's parasitics and the lanes' own views, from the functional
constraints without their driving cells. Time them with propagated
clocks, because the clock-to-output arcs carry the tile's insertion
delay, and apply the same 5% early and late cell derates, which the
views' clock-to-output arcs leave out while their setup and hold arcs
include them. ``scan_en`` is free in the views, so its arcs are those of
a single-cycle path. Hold it at 0 by case analysis in functional mode,
and give it the shift mode's eight-cycle budget when you time shift.

The views carry the figures of the timer that wrote them. Read back in a
wrapper, they match the routed tile in that timer within 1 ps at every
corner. OpenROAD, which sign-off uses, times some AXI4-Lite inputs through
complex gates of the routed tile up to 8 ps faster for setup and 15 ps
faster for hold than the views give, so the views are pessimistic there
and never optimistic by more than the check's 5 ps
(``runs/tile_liberty_check.txt``).

The mode constraints of both levels take the mean clock arrival from a
procedure of the sign-off command (``at_mean_arrival``), so they read only
where that command is installed. The resolved copies name the register
that the procedure picks, one corner at a time as sign-off times it, and
need nothing beyond standard SDC. Use the copy of the corner that you
time. ``make handoff-sdc-check`` times every port of both levels with
both sets in OpenROAD on sign-off's database and fails on any difference
over 0.1 ps, and on a reference pin that matches no pin or several.

To time the tile flat, link ``trsv_tile.v`` with ``trsv_lane.v``, read
the tile's SPEF, and read the lane's SPEF of the corner once for each lane
instance by its path.

What rests on estimates
-----------------------

* The SRAMs' power is their Liberty figure on the workload's activity
  plus the 3 mW for each 256x64 SRAM and 5 mW for each 256x128 SRAM that
  *Norham-TRSV specification* assumes, which the sign-off limits add on
  top. Each lane's four SRAMs so count 25.8 mW, 9.8 mW of it from Liberty.
  A real SRAM that draws more needs the drop analysed again.
* The SRAMs have a typical timing model only. Paths into and out of them
  are timed on it at every corner, under a 10% derate in place of 5%.
* The top is built and signed off against the lane's abstract and timing
  views, so paths inside the lanes do not count in the top's own slack.
  Flat timing across both levels checks the boundary.
* The top's 21 mW and the bump sites are estimates, as given under Power.

Measured figures, and every target still missed, are in the README, in
*Norham-TRSV release notes*, in ``tb/pending`` and in the table of
runs in ``runs/``.
