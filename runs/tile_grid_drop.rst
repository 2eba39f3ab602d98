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
