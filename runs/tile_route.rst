Tile routing: fill of the empty spine
=====================================

The spine rows are about 12% full, so fill takes most of their sites. The
first detailed route filled them after routing with the two plain filler
sizes of RVT alone. Filler placement stopped at the first LVT clock
buffer, since no RVT filler may stand in an LVT implant.

With the fillers of all three threshold voltages the route passed, but fill
placed 2,327,381 cells of 0.054 and 0.108 um, and the DEF grew to 284 MB,
which every later reader of the layout (the GDS stream, sign-off and the
pictures) has to load.

The stage now fills before detailed routing, with the DECAPx10, DECAPx4
and DECAPx1 cells of RVT first and the plain fillers of every threshold
voltage for what is left. The router sees the decap cells' metal and routes
around it, which adding them after routing would not allow. The decap also
adds charge to the spine's supply.

====================================  ================  ================
Figure                                fill after route  decap before
====================================  ================  ================
fill cells                            2,327,381         807,865
routed DEF                            284 MB            152 MB
router markers after routing          0                 0
worst setup slack, extracted          +61.9 ps          +119.1 ps
worst hold slack, extracted           +6.5 ps           +7.8 ps
====================================  ================  ================

The two runs are not the same netlist. The first is an earlier synthesis
of the top with the lane's placed views. The second is the top with the
lane scan registers and the lane's routed views, so the slack columns show
the state of each run rather than an effect of the fill. The tool's lines
are in ``tools/tile_excerpts.log``. Detailed routing
took about half a minute in both. The drop estimate was not run again with
the decap in place.
