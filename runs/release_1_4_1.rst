Release 1.4.1
=============

Run ``release_1_4_1``: ``make signoff`` once, from a clean checkout of
commit ``62cec43`` with an empty ``build/`` of its own, on eight threads.
It ran alone on the machine: no CI, trial build or second sign-off shared
it, and nothing interrupted it. The lane and the tile were signed off
under the release bars (``signoff run --release``), and both runs
compared their figures with ``runs/signoff.csv`` and wrote nothing there.

Two earlier starts were stopped. The first, from commit
``64bab31``, was stopped after 98 s, in its lane build, because that
commit's ``tb/pending`` still held the row for release 1.4's two missed
targets, which release 1.4.1 meets (commit ``62cec43`` empties it). The
second, from ``62cec43``, was stopped after its lane sign-off, because
its checkout stood where sign-off finds no lock to compare with, and its
lane report gave the ``lock`` check as not applicable. This run's
checkout stands where sign-off compares the lock, and both reports pass
it::

   == 8 threads, sign-off --release compares with runs/signoff.csv
   == lane_build: make bench-sources lane-gds lane-views lane-routed-picture
      PASS lane_build (82 s, at most 1.5 GB in use)
   == lane_tree: make lane-tree
      PASS lane_tree (5 s, at most 1.1 GB in use)
   == lane_signoff: signoff run signoff/trsv_lane.toml -j 8 --release --out build/signoff/trsv_lane
      PASS lane_signoff (1261 s, at most 15.6 GB in use)
   == tile_build: make tile-gds tile-gds-check tile-routed-picture
      PASS tile_build (189 s, at most 2.9 GB in use)
   == tile_signoff: signoff run signoff/trsv_tile.toml -j 8 --release --out build/signoff/trsv_tile
      PASS tile_signoff (3321 s, at most 25.1 GB in use)
   == level_count: make level-count
      PASS level_count (14 s, at most 1.2 GB in use)
   == axi_reset_start: make axi-reset-start
      PASS axi_reset_start (2 s, at most 0.7 GB in use)
   == start_handshake: make -C formal ack-busy-ports
      PASS start_handshake (88 s, at most 0.9 GB in use)
   == flat_timing: make flat-timing
      PASS flat_timing (100 s, at most 2.1 GB in use)
   == scan_shift: make scan-shift
      PASS scan_shift (22 s, at most 1.7 GB in use)
   == four_state: make four-state
      PASS four_state (6 s, at most 1.7 GB in use)
   == lane_ports: make lane-ports lane-ports-mutant
      PASS lane_ports (199 s, at most 2.5 GB in use)
   == targets: make targets
      PASS targets (9 s, at most 1.2 GB in use)
   == power_solve: make power-solve
      PASS power_solve (655 s, at most 11.2 GB in use)
   == handoff: make handoff
      PASS handoff (473 s, at most 6.2 GB in use)

   Failed steps: none
   Took 107 minutes on 8 threads
   15 passed, 0 failed

``/usr/bin/time`` gave an elapsed time of 1:47:06, 592% of a CPU on
average (36,378 s of user time) and 15.3 GB for the largest single
process, with exit status 0. The script's own watch of the memory in use
saw at most 25.1 GB, in the tile's sign-off.

The verdicts of the two sign-off runs::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 2340 s
   PASS  drc          3 of 3 items passed, 3311 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trsv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release: true`` and nothing not run. Their figures
equal those of run ``record_1_4_1``: the lane's setup +94.1 ps, hold +4.4
ps, 38.29 mW and 23,267 synthesized cells, and the tile's setup +41.4 ps,
hold +4.8 ps, 328.69 mW with the lanes, 27,261 synthesized and 41,797
placed cells. The goals read ``solve_nnz_per_lane_cycle`` 0.586,
``solve6_nnz_per_lane_cycle`` 0.527 and ``spmv_nnz_per_lane_cycle``
0.907, and the die areas 17,522 and 223,859 um2 against 17,523 and
223,860.

The layouts came out as in the record run (``md5sum``, first twelve
digits): the lane's final DEF ``830f56e90cd6`` and the tile's
``d134b40570e5``. The pictures came out as committed, the 41 hand-off
files have the SHA-256 of the record run's hand-off, and the checkout was
clean at the end.

Steps
-----

=============================  ==============================================================
Step                           Result in the run
=============================  ==============================================================
``make level-count``           the RTL passes (``LEVEL_COUNT`` 266,240 of 266,240 in
                               2,130,024 cycles) and the bit 18 mutant fails (4,096)
``make axi-reset-start``       56 cases, all pass on the RTL; release 1.2's register block
                               fails 4 cases, as it must
``ack-busy-ports`` proofs      ``ack_busy_ports``, ``ack_busy_promise`` and
                               ``ack_busy_reset_cover`` pass, and both release 1.2 tasks fail
``make flat-timing``           0 failures in 4 reports; ``func`` setup +41 ps (SS), hold
                               +5 ps (FF), worst hold at an SRAM input +21 ps (FF), every
                               lane port bit within its budget
``make scan-shift``            37 passed: lane and tile shift through every chain, 36 tile
                               chains and 72,931 flops in all
``make four-state``            24 passed on the RTL, and on the lane's and the tile's netlists
``make lane-ports``            the RTL and both netlists in ``budgets``, ``solve``,
                               ``backpressure`` and ``spmv``, every run ``LANE PORTS PASS``;
                               the release mutant fails all four runs, and the crossbar
                               mutant fails ``budgets``, ``solve`` and ``backpressure``
``make targets``               22 of 22 met; 1,798 hold buffers in the top (at most 3,000),
                               41,797 top cells (at most 45,000), the top's SpMV power
                               22.37 mW, clock 3.78 mW, 17.5% under release 1.0.1's
                               27.103 mW (at least 15%)
``make power-solve``           lane 35.28 mW, tile 322.50 mW with each lane at its SpMV
                               figure, so the top draws 16.18 mW on the solve (clock 3.54
                               mW)
``make handoff``               41 files; tile Liberty check 9 comparisons, 0 of 2,196
                               figures out of bounds; resolved constraints match the
                               project's within 0.0000 ps on the tile's 4,528 port bits
=============================  ==============================================================
