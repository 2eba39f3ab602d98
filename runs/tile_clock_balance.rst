Tile port registers on the mean clock arrival
=============================================

Runs ``tile_clock_port_column`` and ``tile_eco_hold``, on the lane closed
against its revised port budget.

Cause
-----

The first routed tile clocked its port registers from an early branch at
the root, 250 ps at most at the slow corner. Sign-off holds the registers
on port paths within 5% of the period (58.8 ps) of the mean arrival of all
the top's registers, and the early branch put them 71.9 ps ahead of it
(``port_skew/func/SS``). The tile's port budgets count from that same
mean, so the early branch bought nothing at the ports either.

Fix
---

The early branch is gone. Every port register, and every register behind a
clock gate whose enable a port reaches, hangs on the tap of lane column 1,
whose latency lies nearest the mean, since most of the top's registers sit
at columns 1 and 2. ``flow/tile/port_registers.tcl`` finds them by query
for the tree and for the clock check.

Sign-off's timing checks on the routed layout then passed the clock checks
(16 of 16) and left one hold miss at the fast corner::

   fail hold/func/FF: -0.003332 ns (at least 0), scan_out_q[23]$_DFF_P_/QN to g_cfg[4].u_pipe.stage[0][0]$_DFF_P_/SI

The path is a scan hop between the taps of columns 1 and 0 with no cell
on it. The flow's own extraction read it 12 ps better. A new stage,
``13_eco``, repairs hold to 20 ps and setup to 10 ps on the routed layout
and routes again only the nets whose pins changed or moved.

========================  ==============  ==============
Figure                    Early branch    Column 1 tap
========================  ==============  ==============
port registers from the   71.9 (SS)       51.6 (SS),
mean, sign-off (ps)                       26.2 (FF), flow
sign-off clocks           fail            16 of 16 pass
setup WNS, flow (ps)      +89             +125.8
hold WNS, flow (ps)       +8.8            +21.2 after ECO
ECO nets routed again     --              7466, 0 markers
========================  ==============  ==============

The port-register figures after the change are the flow's clock check on
its own extraction. Sign-off's figure is in the whole run of the tile.
