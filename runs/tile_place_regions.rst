Tile placement: regions for the stations
========================================

Placed freely, the first stations of the eastern lanes and the merge land
200 to 290 um east of the ports, and the second stations a little west
of the middle. Every point between two registers gives a two-pin net the
same length, so the placer has no reason to put a station anywhere in
particular. Two regions were tried: one over the west end for the port
registers (the first ``nz`` stations, the last result stations, the
merge, the AXI4-Lite block and the control), and one 60 um wide at the
middle for the second stations and the level sequencer.

The regions held their cells, but each cell that is drawn outward piles
up against the region's edge, and global routing (30% derating) overflows
there along the whole height of the spine, by 117,023 tracks on 42,983
gcell edges, and stops with congestion (the lines are in
``tools/tile_excerpts.log``). Global routing was run by hand on each
placement, since the flow has no routing stage yet.

With the control in the west region its status inputs from the far lanes
met by only 2.2 ps, so it was taken out for the runs below.

===================================  ==============  ==========  ==========  ============================
Placement                            functional WNS  WNS (ps)    TNS (ps)    global route overflow
===================================  ==============  ==========  ==========  ============================
free                                 +13.4           -222.1      -2,141      73 edges
middle region 60 um                  +47.9           -235.2      -3,098      1,702 edges
west 40 um and middle 60 um          +37.0           -215.7      -2,835      42,983 edges, 27,721 short
west 120 um and middle 60 um         not reported    -219.3      -6,614      64,143 edges, 46,749 short
===================================  ==============  ==========  ==========  ============================

All four runs place the same netlist. The flow places the spine freely.
On the next synthesis of the top, the free placement gave +1.9 ps at the
worst functional endpoint, -226.6 ps and -2,609 ps in all, and 15
overflowing edges. The first stations then lie up to 290 um from the west edge, so the early
branch of ``clk`` for the port registers must reach that far, which the
clock tree stage has to check against its 250 ps. The worst setup in
every run is at the scan ports of the lane chains (``tile_scan_ports.rst``).
