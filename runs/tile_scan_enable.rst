Tile placement: scan_en across the two clocks
=============================================

The common constraints of the flow leave ``scan_en`` free, so that shift
paths get hold repair, and give it eight cycles with a setup multicycle
of 8 and a hold multicycle of 7. At the tile ``scan_en`` also reaches the
``clk_axi`` registers of the register block. There the setup multicycle
counts in ``clk_axi`` cycles and the hold multicycle in ``clk`` cycles,
and the hold check landed seven ``clk`` cycles after the launch::

            83.6   data arrival time
   8232.0 8232.0   clock clk_axi (rise edge)
          -8157.3   slack (VIOLATED)

A hold repair on that would have put eight nanoseconds of delay cells on
the enable. The tile's placement stages now replace the pair with one
that counts both in ``clk``, which launches ``scan_en``
(``set_multicycle_path -setup -start 8`` and ``-hold -start 7``). The
hold checks then sit at the launch edge for both clocks, and setup gets
eight ``clk`` cycles. Sign-off does not read these lines, since it holds
``scan_en`` by case analysis.

The placed design of the latest run, timed both ways:

=========================  ============  ============  ============
Constraints on scan_en     WNS (ps)      TNS (ps)      hold (ps)
=========================  ============  ============  ============
multicycles as given       -222.1        -2,141        -8,157.3
counted in ``clk``         -222.1        -2,141        +1.6
=========================  ============  ============  ============

Setup does not move, because it fails only at the scan ports of the lane
chains (see ``tile_scan_ports.rst``). The run before the change placed
the tile with the hold figure at -8,203.6 ps. The common constraints
should use ``-start`` as well, which leaves the lane, with its single
clock, unchanged.
