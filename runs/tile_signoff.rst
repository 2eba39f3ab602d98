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
