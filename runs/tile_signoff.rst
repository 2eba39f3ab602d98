Tile sign-off: first whole runs of the routed tile
==================================================

Runs ``tile_signoff_eco`` and ``tile_signoff_renamed``, on the tile built
from the lane closed against its revised port budget.

The first whole run (``tile_signoff_eco``) could not read the routed
netlist. The clock buffers of the trunk and the taps drove nets of their
own names, which Verilog does not allow, so every check that reads the
netlist stopped, and the nine nets got no parasitics::

   ERROR rtl  error run: ... final.v:151588: ERROR: Cannot add cell `\clk_root' because a signal with the same name was already created
   FAIL  parasitics  fail SS: 9 of 76321 loaded nets have no or partial parasitics (unrouted or open?): clk_root, clk_tap_0, ...
   fail hold/func/FF: -0.003312 ns (at least 0), scan_out_q[23]$_DFF_P_/QN to g_cfg[4].u_pipe.stage[0][0]$_DFF_P_/SI

The buffers' output nets now end in ``_out``. With their wires annotated,
the hold miss between the taps of columns 0 and 1 is gone.

The second run (``tile_signoff_renamed``) passed every check of the
function, the netlist, timing and the clocks. It failed on the items
below, which stand in ``signoff/pending``::

   FAIL  structure  fail unread_input: 31 unread inputs not listed under [[allow]] ...: axi_wdata[10], ...
   FAIL  ir         fail drop/VDD: 3.24 % (at most 1.5), 22.7 mV at g_lane[0].u_lane (98.928, 47.52)
                    fail drop/VSS: 3.3191 % (at most 1.5), 23.2 mV at g_lane[1].u_lane (307.152, 43.2)

The unread inputs are write-data and strobe bits that no register takes,
and are now listed with their reason. The drop is the tile's own share of
1.5%, worst at the lanes of the western columns, where the lanes' current
enters from M7 and M8 straps above their M6 pins. The grid was sized on
an assumed lane power, and the lanes' power from the bench is higher. The
grid over the lanes is the next work.

=====================  ======================  ======================
Check                  ``tile_signoff_eco``    ``tile_signoff_renamed``
=====================  ======================  ======================
bench, coverage        pass                    pass
gatesim                error (netlist)         pass, 22 of 22
equiv, rtl, crossings  error (netlist)         pass
parasitics             fail, 9 clock nets      pass
slack                  hold -3.3 ps at FF      pass, 36 of 36
clocks                 pass                    pass, 16 of 16
ir                     error (netlist)         fail, 3.24% and 3.32%
goals                  solve6 0.489 of 0.5     solve6 0.489 of 0.5
=====================  ======================  ======================

Routing (6 of 6) and mutants (2 of 2) passed as well. The drc check of
the second run had not finished when this record was written, and its
verdict is not given here. The levels
and record checks fail until the lane's next whole run with ``--record``.

Whole run on the changed lane: ``tile_signoff_pins``
----------------------------------------------------

The tile was built again on the lane of run ``lane_signoff_pins``, whose
M6 supply pins are cut into 5.4 um pieces and whose RTL shortens the
solve's level tail, with the lane chains' end registers kept out of the
top's chains. The whole run with ``--record`` passed every check::

   PASS  bench        15 of 15 items passed, 86 s
   PASS  gatesim      22 of 22 items passed, 358 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  clocks       16 of 16 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1493 s
   PASS  drc          3 of 3 items passed, 2675 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS trsv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  =============================  ===========
Figure                                   ``tile_signoff_pins``          Limit
=======================================  =============================  ===========
setup slack, worst corner                124.6 ps                       0
hold slack, worst corner                 21.7 ps                        0
static drop, VDD                         0.70% (4.9 mV)                 1.5%
static drop, VSS                         0.82% (5.8 mV)                 1.5%
port registers from the mean, ``clk``    40.0 ps (SS)                   58.8 ps
power on ``+test=spmv`` at TT            329.0 mW
solve at six a row, a lane a cycle       0.504                          0.5
placed cells of the top                  70,326 (27,088 synthesized)
=======================================  =============================  ===========

The worst drop now lies in the spine at the crossbar, on the clock
buffers of the tap there, and no longer at the lanes. Of the 329 mW, the
eight lanes count 300.2 mW at their own run's 37.5 mW each, and the top's
cells 28.8 mW, 3.6 mW of it in its clock tree. The DRC deck ran on 465 of
the die's 2,324 windows of 10 um.

The run did not hold the top to the lanes' budget. Flat timing of this
same tile put 56 port bits over it (run ``flat_pins``,
``runs/flat_timing.rst``), and the tile was then built again with its
layout stages timing the lanes by their budget. The release run of
``make signoff`` judged that build.
