Lane clock tree: SRAM clock pins on a leaf net
===============================================

The first routed lane met setup and hold at sign-off but failed the clock
slew limit at the typical corner, in both modes::

   FAIL  clocks       8 of 10 items passed, 534 s
     fail slew/func/TT: 65.017 ps (at most 60), u_accum.multiplier_a[31]$_DFFE_PP_/CLK; 17 of 7404 pins over
     fail slew/shift/TT: 65.017 ps (at most 60), u_accum.multiplier_a[31]$_DFFE_PP_/CLK; 17 of 7404 pins over

The clock tree stage then hung each SRAM's clock pin on the leaf net of its
nearest register. The pin of the west x-store bank went onto a leaf of 57
flops, next to ``u_accum.multiplier_a[31]``. A fakeram clock pin loads
25 fF, about as much as the flops of half a leaf, and it sits at the
channel edge, away from the leaf's driver. The far flops of that leaf then
saw 62 to 67 ps of slew at the typical corner, while every other leaf kept
under 56 ps. A first try that sized the leaf driver up to ``BUFx12f`` left
66.5 ps, since the slew came from the wire and not from the driver.

Each SRAM now gets a ``BUFx8`` of its own, placed beside its pin edge and
fed from the net that feeds its nearest register's leaf buffer, so the SRAM
sits at the leaf level of the tree on a net of its own. The project's tree
check, ``make lane-tree``, failed on the first layout as sign-off did and
passes on the second::

   tree typical: worst clock pin slew 65.7 ps at u_accum.multiplier_a[31]$_DFFE_PP_/CLK, limit 60.0 ps
   FAIL: clock pin slew over the limit

   tree typical: worst clock pin slew 38.5 ps at u_accum.u_multiplier.stage1_row[2].split.upper[77]$_DFF_P_/CLK, limit 60.0 ps
   tree check typical: passed

=================================  ==============  ==============  ===============
Run                                Worst slew, TT  Flop spread,    Port flops from
                                   (ps)            TT (ps)         the mean, TT (ps)
=================================  ==============  ==============  ===============
SRAM on a leaf net                 65.7            21.2            7.8
and the leaf driver sized up       66.5            20.2            7.9
SRAM on its own leaf buffer        38.5            13.9            8.0
=================================  ==============  ==============  ===============

The figures are the project's tree check on the extracted wires of each
layout. Sign-off's own clock check was run on the first and the last
layout only (``runs/lane_route.rst``). The sized-up driver was tried in a
scratch build and never reached sign-off.
