Tile power grid: static drop
============================

The first grid had M5 straps of 0.12 um every 10.8 um and M6 straps every
21.6 um in the spine, M7 straps every 10.8 um and an M8 and M9 mesh of
1.6 um straps every 21.6 um. The drop estimate (``make tile-ir``) feeds the
mesh at the 50 um bump array of the integration notes and charges each
lane with an assumed 30 mW. It failed at almost 5%::

   ir: VDD worst drop 31.36 mV, 4.98% of 0.63 V, at rebuffer10744 at (424.6560, 178.4700)
   ir: VSS worst drop 30.23 mV, 4.80% of 0.63 V, at g_lane\[4\].u_lane at (98.9280, 228.9600)

M9 carries each bump's current sideways to the mesh, and at a pitch of
21.6 um only one strap of each rail lies under a 16 um bump. The mesh
went to 5.4 um, the tightest pitch at which 1.6 um straps keep the 1 um
spacing that long M8 and M9 wires need, and M7 to 5.4 um. The
worst drop then moved into the spine, where the rails reach the M6
straps only through the thin M5 straps. The M5 straps became 0.216 um
wide at 5.4 um, and the M6 straps came to 16.2 um, which leaves the
spine's M6 tracks almost untouched.

==================================================  ========  ========  ==================
Grid                                                VDD       VSS       worst pin
==================================================  ========  ========  ==================
first cut                                           4.98%     4.80%     spine cell, lane 4
mesh and M7 at 5.4 um                               2.52%     2.20%     spine cells
and M5 0.216 um at 5.4 um                           1.34%     1.04%     spine cell, lane 0
and M6 at 16.2 um                                   0.92%     1.04%     lanes 3 and 0
==================================================  ========  ========  ==================

The first row re-grids the placement of the third, and the others are
full runs of the flow. The figures are at the slow corner (0.63 V), with
vectorless activity for the top's 21 to 22 mW, against the top's share of
1.5%. The lane power is an assumption until the lane's own run measures
it, and the bump sites are those assumed in the integration notes. Sign-off
analyses the typical corner with the workload's activity, which was not
run here.

Sign-off's drop against the estimate
------------------------------------

Runs ``tile_ir_signoff_pins_whole``, ``tile_ir_estimate_pins_whole`` and
``tile_ir_estimate_pins_cut``.

The tile's first whole sign-off runs read 3.24% on VDD and 3.32% on VSS at
lanes 0 and 1, against the top's 1.5%, where the estimate above had read
0.92% on the same grid. A sign-off run of the ``ir`` check alone on the
rebuilt tile (``build/signoff/tile_ir``) gave the same figure::

   Total power      : 3.27e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 2.26e-02 V
   Percentage drop  : 3.23 %

Each difference between the two analyses was checked in turn:

* Lane power. Sign-off charged each lane with the 37.256 mW of the lane's
  own whole run on the SpMV workload at the typical corner, 9.8 mW of it
  from the SRAMs' Liberty and 16 mW from the specification's 3 mW and 5 mW
  a memory, which the limits add on top. The top's own cells drew 29.1 mW
  on the workload. The estimate had charged 30 mW a lane at the slow
  corner's 0.63 V. It now takes the lane run's figure and 0.7 V.
* Resistances. Sign-off sets each layer to the kit's ohms a square and a
  cut, and M8 and M9 to M7's 0.401. The flow's session keeps the RC file's
  per-um values instead. The estimate now converts them to the kit's
  figures. This changed its reading from 0.92% to 0.93%.
* Bump feed. Sign-off feeds each bump at the M9 straps of its rail that lie
  wholly under the pad, one strap-wide square each. The estimate fed the
  whole 16 um pad. With sign-off's 106 and 109 points it read 1.24% and
  1.42% in the router's solver.
* Lane supply pins. This was the cause. The solver charges a block's
  current at the middle of each of its supply pin shapes, and the lane had
  one shape for each of its ten M6 straps a net. Each lane's 53 mA
  therefore entered the tile at ten points on the lane's middle line and
  went up the one M7 strap above it. The current file showed 5 to 6 mA on
  the M6 piece between that strap and each pin's middle, and about 1 mA on
  the M8 segments around it, while the M7 straps elsewhere over the lane
  carried under 0.1 mA.

The estimate now runs in OpenROAD on the placed DEF, as sign-off's solver
does, and with the old pins it gave sign-off's figure. The lane's M6 pins
were then cut into pieces of 5.4 um, the tile's M7 pitch, 36 a strap and
360 a net. pdngen drops a via array onto each piece under every M7 strap,
full arrays where a strap lies within one piece and arrays of 3 x 3 to
3 x 6 cuts where it straddles two.

================================================  ========  ========  =======================
Analysis at 0.7 V, 37.256 mW a lane                VDD       VSS       worst pin
================================================  ========  ========  =======================
sign-off, pins whole                               3.23%     3.32%     lanes 0 and 1
estimate, pins whole                               3.17%     3.28%     lanes 0 and 1
estimate, pins in 5.4 um pieces                    0.91%     1.05%     spine, at the crossbar
================================================  ========  ========  =======================

The lane's own run, fed over the 360 pieces, still passes its 1.0% share.
The sign-off figures of the tile with the cut pins are in
``runs/tile_signoff.rst``.
