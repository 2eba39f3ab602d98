Tile: abstract and timing views for chip integration
====================================================

Run ``tile_views_1_0_1`` (``make tile-abstract tile-liberty
tile-liberty-check`` on the routed tile of release 1.0, whose layout
release 1.0.1 rebuilds unchanged).

The chip places 32 tiles, so it needs the tile as a block. The router's
own abstract writer blocked M8 and M9 over the whole tile, on top of the
supply pins, and gave the supplies only as the DEF's edge stubs on M1,
M2, M6 and M8. The abstract is therefore written by an odb script from the
routed database: the outline (822.528 x 272.16 um, ``CLASS BLOCK``), the
1,130 signal pins with the DEF's layer and shape (671 on M4 and 459 on
M6, all at x = 0), VDD on 50 M8 and 152 M9 straps, VSS on 51 M8 and 152
M9 straps, and obstructions over the whole outline on M1 to M7. No signal
is routed on M8 or M9, so those layers carry no obstruction. A check in
OpenROAD reads the abstract after the technology LEF and compares it with
the DEF::

   PASS: 1130 signal pins against 1130 DEF signal ports

With one pin moved 1 um east and the M5 obstruction cut to half height,
it failed on three counts, among them ``obstructions on M5 cover
50.0000%``.

The Liberty views are written one corner a session, from the routed
tile, sign-off's extraction of that corner and the lanes' own view of the
same corner, under the functional constraints without their driving
cells. ``scan_en`` is left free, as in the lane's views, so the scan
ports keep their arcs. Each view is read back in a wrapper netlist and
its port figures (input setup and hold, output latest and earliest
arrival, all from the clock port's edge) are set against the routed tile
timed with the same constraints, in the timer that wrote the views and in
OpenROAD on sign-off's database.

=========  ================  =================  ==============================
Corner     View vs routed,   View, timer vs     View vs sign-off's database
           timer             OpenROAD           in OpenROAD (never optimistic)
=========  ================  =================  ==============================
slow       1.0 ps            0.0 ps             +15.2 ps hold, +7.6 ps setup
fast       0.5 ps            0.0 ps             +7.5 ps hold
typical    0.7 ps            0.0 ps             +10.3 ps hold
=========  ================  =================  ==============================

Each comparison covers 2,194 figures; 31 unused inputs are untimed on
both sides. The excerpt ``runs/tile_liberty_check.txt`` is written by
``scripts/liberty_check.py`` and gives the worst difference of every
port. The check failed as it should when the slow wrapper was given the
fast view (2,123 figures out of bounds) and on a truncated figures file.

The view is pessimistic against OpenROAD, which sign-off uses, on some
AXI4-Lite inputs that pass complex gates (OA332 and AO32) on their way to
registers, by up to 15.2 ps of hold at the slow corner. The timer's and
OpenROAD's delays of those cells differ, and the views carry the
timer's. The clock-to-output arcs are written without the SDC's 5%
derates, which their setup and hold arcs include, and with ideal clocks
OpenSTA subtracts the tile's insertion delay from them (``irq`` reads 170
ps in place of 363), so the chip must time the views with propagated
clocks and the same derates. The Liberty area is the cells' 82,292 um2,
not the outline's 223,859 um2.
