Lane placement: first synthesis and setup repair
================================================

The first synthesis of the complete lane RTL gave 21,843 cells, 7,404 of
them registers, 65 clock gates and the four SRAMs, with an area of
8,008 um2 of which the SRAMs are 4,128 um2 by their Liberty. Synthesis
expected the clock to be met with 5 ps to spare (its note is in
``tools/lane_excerpts.log``).

The first placement missed setup by 7 ps, 0.6% of the period, at the end
of the multiplier's product stage (``u_accum.u_multiplier.stage3_product[51]``).
The stage after stitching had buffered the ports and repaired slew and
load, but had not repaired setup. It now runs a setup repair before
legalization, which turned the miss into 78 ps of slack.

The worst path then started at ``scan_en``. The flow leaves ``scan_en``
free, so that shift paths get hold repair and the enable gets a buffer
tree, and it was timed as a functional input arriving at 700 ps with
7,469 loads. Repair built its tree of SLVT inverters and buffers. Since
the enable changes only between shift and capture, the flow now gives it
the eight cycles of one 10 ns shift cycle. The tree is then built for slew
and load alone, and global placement went from a 4 ps miss to 80 ps of
slack. The port buffers became ``BUFx4_ASAP7_75t_R`` in place of the SLVT
``BUFx3`` that the repair chose.

=============================  ============  ============  ==========  ============  =========
Run                            WNS, global   WNS, placed   TNS (ps)    Cell area     SLVT
                               place (ps)    (ps)                      (um2)         placed
=============================  ============  ============  ==========  ============  =========
first placement                -4.1          -7.0          -7.0        4,649
with setup repair              -4.1          77.8          0           4,695
and scan_en over 8 cycles      80.1          83.3          0           4,654         0.89%
=============================  ============  ============  ==========  ============  =========

Cell area counts all placed cells but the SRAMs, taps included. The worst
path of the last run runs from ``u_accum.u_adder.stage2_addend[0]`` to
``u_accum.u_adder.stage3_count[1]`` through 27 cells, three of them full
adders, and arrives at 1,037.6 ps against 1,121.0 ps.

The figures are at the slow corner with 5% derates and 35 ps of
uncertainty, on wires estimated from the placement and with an ideal
clock, so they leave out the clock tree and routing. Hold at placement
has no meaning before the tree and was not judged. The SLVT share was not
measured in the first two runs.
