Tile: scan chains through the lane chains' end registers
========================================================

Runs ``tile_scan_swap_all`` and ``tile_scan_ends_kept``.

Each lane chain passes through a ``clk`` register at the west end on its
way in and one on its way out, so that the scan ports meet their
functional budget. The RTL says that these 64 registers shift with the
lane chains and join none of the top's chains, but the tile's scan swap
turned every flop of the top into its scan twin and the stitch then took
them into chains 32 to 34::

   scan stitch: chain 32 on clk, 2530 flops, ... to u_control.nz_taken_q[0]$_DFF_P_
   scan stitch: chain 34 on clk, 2529 flops, u_control.level_count[25]$_DFF_P_ to lane_scan_in[19]$_DFF_P_

In shift mode those registers took the top chain's data at SI, so no lane
chain reached its scan output. The chain tracer, run on that netlist,
stops on every lane chain at its scan input.

The scan swap now keeps the registers named in the tile settings
(``lane_scan_in*`` and ``scan_out_q*``) as plain flops and stops unless it
finds exactly 2 x 4 x 8 of them. With the names first matched the wrong
way round it stopped as it should::

   Error: 2_scan_swap.tcl, 41 scan swap: 64 chain-end registers expected, 0 found

The chain tracer follows a plain flop from D to QN, since such a flop
shifts what reaches it in both modes.

======================================  ====================  ====================
Figure                                  All flops swapped     End registers kept
======================================  ====================  ====================
top chains 32 to 34, flops              2,530, 2,530, 2,529   2,509, 2,508, 2,508
chain 35 (``clk_axi``), flops           204                   204
lane chains 0 to 31, flops              none traced           lane chain + 2
tile scan shift, 36 chains              not run               PASS
======================================  ====================  ====================

The chains are cut within one flop of each other at both levels. On the
tile of the release run each lane chain holds 1,887 or 1,888 flops (the
lane's 1,885 or 1,886 and the two end registers), and the scan shift bench
fills and checks all 36 chains, with the capture step and the ``scan_en``
settling checker.
