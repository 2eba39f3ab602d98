Lane checks seen failing
========================

Each check of the placed lane was run once on a wrong input before it was
trusted. All ran on the placed lane of ``lane_place_scan_enable``.

The floorplan check was given a settings file with signal routing up to
M7 and signal pins on M4::

   FAIL: signal routing runs on M2 to M7, not M2 to M6
   FAIL: signal pins are on M4, not M5
   FAIL: 433 pins are not on the north edge on M4, such as cfg_mode, cfg_start, clk, gq_addr[0], gq_addr[1]
   Error: check_floorplan.tcl, 331 check_floorplan: 3 failures

The constraint check was given the functional constraints with one port
misspelled (``rs_readyX``). The router's warnings are in
``tools/lane_excerpts.log``::

   FAIL: the constraints do not read cleanly
   FAIL: the constraints leave paths or registers untimed

It was also given a copy of the placed database with one cell's ``VDD``
pin taken off its net and the east x-store bank moved onto its neighbour::

   unconnected supply pin _23559_/VDD
   FAIL: 1 supply pins are not on a supply net
   FAIL: macro u_xstore.g_bank\[1\].u_sram.u_ram is PLACED, not fixed
   FAIL: macros u_xstore.g_bank\[1\].u_sram.u_ram and u_xstore.g_bank\[0\].u_sram.u_ram overlap
   FAIL: placement is not legal

The threshold-voltage script was given a cap of 1% on the synthesized
netlist::

   vt_share: SLVT      249 cells   1.14%
   vt_share: FAIL, SLVT is 1.14% of 21839 cells, over 1.0%

A copy of the placed DEF with the last flop of chain 0 taken off its
scan input failed the scan part of the floorplan check::

   FAIL: chain 0 does not end at scan_out[0]
   chains 1850 1851 1851 1851 of 7404 scan flops
   FAIL: 1 scan flops are on no chain

The equivalence job was given a copy of the placed netlist in which one
``AND2x2`` had become an ``OR2x2``. It found the two unequal and exited
with 1, which fails the target.

The checks of the routed lane were tried the same way. The clock tree
check failed on the first routed layout, whose SRAM clock pins hung on
leaf nets (``runs/lane_clock_slew.rst``)::

   tree typical: worst clock pin slew 65.7 ps at u_accum.multiplier_a[31]$_DFFE_PP_/CLK, limit 60.0 ps
   FAIL: clock pin slew over the limit

The GDS stream was given the placed DEF, which has no routed signal vias,
and a copy of the final DEF in which every ``VIA34`` of the signal nets
was renamed ``VIA34X``, a via that no LEF defines. The reader drops such a
via with a warning only, and the stream stopped on both::

   RuntimeError: stream: the DEF has no routed signal vias
   stream: VIA34X 38662 in the DEF's nets, 0 in the GDS
   RuntimeError: stream: VIA34X is missing from the GDS

The ECO stage was given the sign-off parasitics of the final layout in
place of those of the routed one::

   Error: 13_eco.tcl, 28 eco: the parasitics in build/signoff/lane_timing/parasitics are not those of build/lane_try/12_detail_route.def

The router hook that ends detailed routing was run on a copy of the
routed lane with an M3 obstruction of 4 x 4 um laid over routed logic.
The finishing pass could not clear it and the hook stopped::

   finish route: 428 markers left
   Error: finish_bad.tcl, 9 finish route: 428 markers left after routing

=====================  ==================================  =======  =======
Check                  Wrong input                         Wrong    Right
=====================  ==================================  =======  =======
``check-floorplan``    routing to M7, pins on M4           fail     pass
``check-floorplan``    flop off its chain                  fail     pass
``lane-check``         misspelled port                     fail     pass
``lane-check``         open supply pin, overlapping macro  fail     pass
``vt-share``           1% cap                              fail     pass
``lane-lec``           one gate changed                    fail     pass
``lane-tree``          SRAM clock pin on a leaf net        fail     pass
``lane-gds``           no signal vias, an undefined via    fail     pass
``13_eco``             parasitics of another layout        fail     pass
router hook            M3 obstruction over wires           fail     pass
=====================  ==================================  =======  =======

The ``scan_en`` tree part of the floorplan check was seen to fail only
while it was written (on a tree of inverters that its first version did
not follow), not on a wrong layout.
