Tile: H-tree clock of release 1.1
=================================

Run ``tile_clock_before`` measured release 1.0.1's routed tile with
``make tile-clock-measure``, which opens a routed stage, extracts it as
the flow does and runs ``flow/tile/clock_check.tcl``. Release 1.0.1's
trunk was chained from the west root through the four columns::

   clock check: slow, taps at 97.6, 171.8, 243.9, 301.7 ps, 204.1 ps apart
   clock check: slow, top registers from 348.7 to 574.8 ps, 226.1 ps apart
   clock check: fast, taps at 58.9, 114.3, 169.3, 215.5 ps, 156.6 ps apart
   clock check: fast, top registers from 212.8 to 379.8 ps, 166.9 ps apart

Release 1.0.1's floorplan document gave 376.9 to 545.4 ps (168.5 ps) for
the spread at the slow corner, from the earlier run ``tile_signoff_pins``.
The release's own layout spreads over 226.1 ps, which is the figure that
the new tree is compared with.

Cause
-----

Each tap hung one trunk stage after the one to its west, and the tree
builder balanced each tap's registers against the lanes' insertion delay
alone, so the columns' registers came about 70 ps apart from one to the
next. The tree builder also had no skew limit, and spent skew on timing.

Fix
---

The trunk is an H-tree (*Norham-TRSV floorplan*, Clocks): root and one
repeater to the middle of the four columns, two arms of 208.2 um, and
four legs of 104.1 um to the taps, all ``BUFx16f`` (LVT) on M6. Every
sink goes to the nearest tap, the tap trees are built with a 30 ps skew
limit, and repair leaves the trees' cells alone. A chain of ``BUFx2``
delays ``clk_axi`` to ``clk``'s registers.

The trunk's rule of twice the width and spacing is assigned, but the
router tapers every M6 segment of the trunk nets to the default width.
The derivation takes the default width.

Results
-------

Run ``tile_h_tree``, routed, the flow's extraction (``13_eco``):

===========================================  ===============  ===============  ===============
Figure                                       derived          slow (SS)        fast (FF)
===========================================  ===============  ===============  ===============
tap outputs                                  359.6 / 259.9    297.8 to 305.0   210.2 to 216.3
taps apart                                   a few ps         7.2 ps           6.1 ps
top registers                                                 538.1 to 577.5   361.1 to 378.0
top registers apart                          60 ps at most    39.3 ps          16.9 ps
port registers from the mean of all                           17.9 ps          7.6 ps
``clk_axi``'s registers from ``clk``'s                        +49.3 ps         -26.1 ps
worst clock pin slew                                          37.8 ps
===========================================  ===============  ===============  ===============

The derivation (``scripts/htree_estimate.py``) lies 18% high at the taps.
The extraction gives the trunk 161 fF over 1,241 um, 0.13 fF a micron,
against the platform's 0.176, and the buffers see sharper edges than the
derivation's widened ones.

The tree builder held each tap's tree within 36 ps, its 30 ps limit with
a reserve for routing, and the trees' means differ by up to 21 ps. The
mean latency of the top's registers grew from 478.1 to 559.6 ps at the
slow corner, because every tap now ends the whole H-tree. The lanes'
flops lie within -7 to +17.5 ps of the top's registers that they talk to
(review of the plan, on run ``tile_h_tree_margins``).

Runs ``tile_h_tree_delay_cells`` to ``tile_h_tree_eco4`` aligned
``clk_axi`` at the slow corner alone. About 110 ps of ``clk``'s latency is trunk wire, whose
delay changes little with the corner, so ``clk_axi`` came 47.5 ps early
at the fast corner. The chain now stops where the larger of the two
corners' offsets is least (23 buffers).

Flow against sign-off
---------------------

Sign-off's extraction makes the M6 trunk slower than the flow's does. On
run ``tile_h_tree_eco4`` the capturing register of the worst crossing
from ``clk_axi`` to ``clk`` (``u_control.request_q``) got its clock at
396.9 ps at the fast corner in the flow and 426.7 ps in sign-off, with
the ``clk_axi`` side equal in both, so the flow read 35.5 ps of hold where
sign-off read 4.3 ps (``--only`` run ``tile_try1``). On run
``tile_h_tree`` sign-off gives the mean of ``clk``'s registers 586.4 ps
at the slow corner and 394.9 ps at the fast one, against the flow's
559.6 and 370.4 ps, and ``clk_axi``'s registers +20.0 and -51.2 ps from
``clk``'s. The chain's length follows the flow's figures, so ``clk_axi``
is early at the fast corner in sign-off's. The worst hold of sign-off's
slack check on ``tile_h_tree`` is +6.9 ps at the fast corner, on input
ports, and no crossing is among the worst paths.

Not checked
-----------

The trunk's wire is not checked against a current limit, since the kit's
LEF gives none. The ``clk_axi`` offset at the typical corner is not
reported by the flow, which loads the slow and the fast corner only.
