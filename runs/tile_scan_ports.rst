Tile placement: scan ports of the lane chains
=============================================

With the lane at its current outline of 197.856 x 88.56 um the die is
822.5 um wide, and every functional endpoint of the top meets setup at
placement. The worst is a crossbar queue counter with 45 ps to spare. What
fails is the 32 lane chains, whose ends the RTL wires straight between
the lanes and the tile's ``scan_in`` and ``scan_out`` ports. In functional
mode those ports carry the 590 ps budget of the specification, and the
last flop of each chain is an ordinary functional flop::

                    0.0    0.0 ^ g_lane[3].u_lane/clk (trsv_lane)
        6.7   28.8  217.2  217.2 v g_lane[3].u_lane/scan_out[3] (trsv_lane)
        5.6   14.3   27.2  244.4 v max_length17734/Y (BUFx6f_ASAP7_75t_SL)
   ...
        8.9   17.9   29.1  660.6 v rebuffer20679/Y (BUFx6f_ASAP7_75t_SL)
        8.8   19.2   30.5  691.1 v output17367/Y (BUFx6f_ASAP7_75t_SL)
                                 551.0   data required time
                                -695.9   data arrival time
                                -144.9   slack (VIOLATED)

From lane 3 the buffered wire alone takes 479 ps at the slow corner, and
the lane spends 217 ps before its pin, against 551 ps left after the
output delay and the uncertainty. Inputs fail the
same way into ``scan_in`` of lanes 3 and 7. No placement mends this. A
register on each lane chain end at the west end, on ``clk``, leaves
such a path a whole cycle along the spine and one short hop to the port.
That is an RTL change to ``trsv_tile`` (64 flops, each chain two flops
longer), and the scan swap must then leave those flops out of the top's
chains.

=====================================  ===========  ===========
Endpoints                              WNS (ps)     TNS (ps)
=====================================  ===========  ===========
functional (registers, nz, res, axi)   +44.7        0
lane chains at the scan ports          -144.9       -890
=====================================  ===========  ===========

The clock is ideal at this stage, and the lane views come from a placed
lane without a clock tree. Once both trees exist the lane's insertion
delay adds to its clock-to-output, and the port budgets count from the
mean arrival at the top's port registers, so the miss is likely to grow.
