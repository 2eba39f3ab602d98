Release 1.4.1: the record runs
==============================

Run ``record_1_4_1``: ``make record`` in the working tree of main at
commit ``dc56499`` (changes to documents only, which no step reads), with
an empty ``build/`` of its own, on eight threads. It runs the steps of
``make signoff`` with ``signoff run --record`` in place of ``--release``,
so that both sign-off runs write their figures to ``runs/signoff.csv``,
which the release run then compares with. It ran alone on the machine::

   == 8 threads, sign-off --record writes runs/signoff.csv
   == lane_build: make bench-sources lane-gds lane-views lane-routed-picture
      PASS lane_build (108 s, at most 1.3 GB in use)
   == lane_tree: make lane-tree
      PASS lane_tree (6 s, at most 0.6 GB in use)
   == lane_signoff: signoff run signoff/trsv_lane.toml -j 8 --record --out build/signoff/trsv_lane
      PASS lane_signoff (1420 s, at most 14.6 GB in use)
   == tile_build: make tile-gds tile-gds-check tile-routed-picture
      PASS tile_build (164 s, at most 2.7 GB in use)
   == tile_signoff: signoff run signoff/trsv_tile.toml -j 8 --record --out build/signoff/trsv_tile
      PASS tile_signoff (3125 s, at most 23.2 GB in use)
   == level_count: make level-count
      PASS level_count (15 s, at most 1.1 GB in use)
   == axi_reset_start: make axi-reset-start
      PASS axi_reset_start (2 s, at most 0.7 GB in use)
   == start_handshake: make -C formal ack-busy-ports
      PASS start_handshake (78 s, at most 0.8 GB in use)
   == flat_timing: make flat-timing
      PASS flat_timing (77 s, at most 2.1 GB in use)
   == scan_shift: make scan-shift
      PASS scan_shift (20 s, at most 1.6 GB in use)
   == four_state: make four-state
      PASS four_state (5 s, at most 1.5 GB in use)
   == lane_ports: make lane-ports lane-ports-mutant
      PASS lane_ports (159 s, at most 2.5 GB in use)
   == targets: make targets
      PASS targets (8 s, at most 1.2 GB in use)
   == power_solve: make power-solve
      PASS power_solve (547 s, at most 11.3 GB in use)
   == handoff: make handoff
      PASS handoff (510 s, at most 6.0 GB in use)
   Failed steps: none
   Took 104 minutes on 8 threads
   15 passed, 0 failed

The verdicts::

   SIGNOFF PASS trsv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trsv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's 18 figures came out as release 1.4's, so its rows in
``runs/signoff.csv`` are unchanged; the tile's 21 figures replace
release 1.4's. The layouts (``md5sum`` of the final DEF, first twelve
digits): the lane ``830f56e90cd6``, as in release 1.4, and the tile
``d134b40570e5``, the layout ``gate_aim_10`` of *Release 1.4.1: the
top's hold buffers and SpMV power*.

Figures
-------

=================================  ================  ========================
Figure                             Lane              Tile
=================================  ================  ========================
synthesized cells                  23,267            27,261 (top)
placed cells, sign-off's count     31,226            41,797 (top)
cells over both levels                               213,397 synthesized,
                                                     291,605 placed
die                                197.856 x 88.56   822.528 x 272.16
setup slack, func SS               +94.1 ps          +41.4 ps
hold slack, worst corner           +4.4 ps (FF)      +4.8 ps (FF)
clock skew, sign-off               18.9 ps           41.0 ps
power, SpMV workload               38.29 mW          328.69 mW
of which the top, and its clock                      22.37 mW, 3.78 mW
static drop, VDD and VSS           0.57%, 0.53%      0.72%, 0.83%
``solve`` / ``solve6`` / ``spmv``                     4.689 / 4.215 / 7.258 nonzeros a cycle
=================================  ================  ========================

The tile's worst setup path runs from ``nz_data[211]`` to a nonzero
station's head register, and its worst hold from ``nz_data[514]`` to a
station's skid register at the fast corner. The lane's worst hold is the
input port ``gr_data[26]``, as in release 1.4. The top synthesizes to
1,046 cells fewer than release 1.4's 28,307: a gated backlog slot's
registers load the arriving entry on every edge that reaches them, so
they need no multiplexer to hold their value.

Steps
-----

* ``make targets``: 22 of 22 met, among them 1,798 hold buffers in the
  top (at most 3,000), 41,797 top cells (at most 45,000) and the top's
  SpMV power 22.37 mW, clock 3.78 mW, 17.5% under release 1.0.1's 27.103
  mW (at least 15%).
* ``make flat-timing``: 0 failures in 4 reports. ``func`` setup +41 ps
  (SS) and hold +5 ps (FF), the worst hold at an SRAM input +21 ps (FF,
  ``wd_in[17]`` of lane 2's x store bank 0), every lane port bit within
  its budget. The top's registers on ``clk`` have their mean clock
  arrival 568.8 ps (SS) and 377.3 ps (FF) after the pin, those on
  ``clk_axi`` 580.9 and 332.6 ps, and the lane's flops 194.3 and 113.1 ps.
* ``make power-solve``: lane 35.28 mW; tile 322.50 mW with each lane at
  its SpMV figure, so the top draws 16.18 mW on the solve (clock 3.54
  mW).
* ``make scan-shift``: 37 passed; ``make four-state``: 24 passed;
  ``make lane-ports lane-ports-mutant``: every run ``LANE PORTS PASS`` on
  the RTL and both netlists, the release mutant fails all four runs and
  the crossbar mutant fails ``budgets``, ``solve`` and ``backpressure``.
* ``make handoff``: 41 files; the tile's Liberty check 9 comparisons, 0
  of 2,196 figures out of bounds; the written constraints match the
  project's within 0.0000 ps on 4,528 port bits of the tile.
