Release 1.4
===========

Run ``release_1_4``: ``make signoff`` once, from a clean checkout of
commit ``77c69bf`` with an empty ``build/`` of its own, on eight threads.
It ran alone on the machine: no CI, trial build or second sign-off shared
it, and nothing interrupted it. The lane and the tile were signed off
under the release bars (``signoff run --release``), and both runs
compared their figures with ``runs/signoff.csv`` and wrote nothing there.
An earlier start of the same run, from commit ``a1c094f``, was stopped
after its lane sign-off failed its design check, because that commit's
script wrote the testbench's sources only in the tile's build step
(commit ``77c69bf``)::

   == 8 threads, sign-off --release compares with runs/signoff.csv
   == lane_build: make bench-sources lane-gds lane-views lane-routed-picture
      PASS lane_build (84 s, at most 1.9 GB in use)
   == lane_tree: make lane-tree
      PASS lane_tree (5 s, at most 1.3 GB in use)
   == lane_signoff: signoff run signoff/trsv_lane.toml -j 8 --release --out build/signoff/trsv_lane
      PASS lane_signoff (1074 s, at most 15.0 GB in use)
   == tile_build: make tile-gds tile-gds-check tile-routed-picture
      PASS tile_build (192 s, at most 3.1 GB in use)
   == tile_signoff: signoff run signoff/trsv_tile.toml -j 8 --release --out build/signoff/trsv_tile
      PASS tile_signoff (3061 s, at most 24.5 GB in use)
   == level_count: make level-count
      PASS level_count (10 s, at most 1.1 GB in use)
   == axi_reset_start: make axi-reset-start
      PASS axi_reset_start (2 s, at most 0.8 GB in use)
   == start_handshake: make -C formal ack-busy-ports
      PASS start_handshake (49 s, at most 0.9 GB in use)
   == flat_timing: make flat-timing
      PASS flat_timing (62 s, at most 2.2 GB in use)
   == scan_shift: make scan-shift
      PASS scan_shift (17 s, at most 1.7 GB in use)
   == four_state: make four-state
      PASS four_state (5 s, at most 2.0 GB in use)
   == lane_ports: make lane-ports lane-ports-mutant-release lane-ports-mutant-second-miss
      PASS lane_ports (139 s, at most 2.5 GB in use)
   == targets: make targets
      FAIL targets (7 s, at most 1.3 GB in use), last lines of build/release/targets.log:
      | top hold buffers             3071, at most 3000   ... FAIL
      | top power, SpMV, typical     23.11 mW, clock 3.85 mW, 14.7% under 27.103 mW, at least 15%   ... FAIL
      | targets: FAIL, 2 of 24 lines failed
   == power_solve: make power-solve
      PASS power_solve (633 s, at most 11.3 GB in use)
   == handoff: make handoff
      PASS handoff (552 s, at most 6.5 GB in use)
   Failed steps: targets
   Took 98 minutes on 8 threads
   14 passed, 1 failed

``/usr/bin/time`` gave an elapsed time of 1:38:11, 611% of a CPU on
average (34,405 s of user time) and 20.3 GB for the largest single
process. The script's own watch of the memory in use saw at most 24.5 GB,
in the tile's sign-off. The failed step is ``make targets``, on the two
listed misses below.

The verdicts of the two sign-off runs::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 765 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  clocks       16 of 16 items passed, 1116 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  mutants      2 of 2 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 3053 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trsv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release: true`` and nothing not run. Their figures
equal those of run ``record_1_4``: the lane's setup +94.1 ps, hold +4.4
ps, 38.29 mW and 23,267 synthesized cells, and the tile's setup +61.3
ps, hold +10.5 ps, 329.43 mW with the lanes, 28,307 synthesized and
43,902 placed cells. The goals read ``solve_nnz_per_lane_cycle``
0.586, ``solve6_nnz_per_lane_cycle`` 0.527 and
``spmv_nnz_per_lane_cycle`` 0.907.

The layouts came out as in the record run (``md5sum``, first twelve
digits): the lane's final DEF ``830f56e90cd6`` and the tile's
``eb483f02a936``. The pictures came out as committed, and the checkout
was clean at the end.

Steps
-----

=============================  ==============================================================
Step                           Result in the run
=============================  ==============================================================
``make level-count``           the RTL passes (``LEVEL_COUNT`` 266,240 of 266,240 in
                               2,130,024 cycles) and the bit 18 mutant fails (4,096)
``make axi-reset-start``       56 cases, 2,946 checks, all pass on the RTL; release 1.2's
                               register block fails cases 2, 3, 11 and 12, as it must
``ack-busy-ports`` proofs      ``ack_busy_ports``, ``ack_busy_promise`` and
                               ``ack_busy_reset_cover`` pass, and both release 1.2 tasks fail
``make flat-timing``           0 failures in 4 reports; ``func`` setup +61 ps (SS), hold
                               +10 ps (FF), worst hold at an SRAM input +21 ps (FF), every
                               lane port bit within its budget
``make scan-shift``            lane and tile shift through every chain: 4 lane chains of
                               2,031 or 2,032 flops, 36 tile chains, 72,931 flops in all
``make lane-ports``            the RTL and both netlists in ``budgets``, ``solve``,
                               ``backpressure`` and ``spmv``, every run ``LANE PORTS PASS``;
                               the release mutant fails all four runs, and the crossbar
                               mutant fails three and survives ``spmv``, the listed miss
``make targets``               FAIL: 20 of 22 met; top hold buffers 3,071 (at most 3,000)
                               and the top's SpMV power 23.11 mW, 14.7% under release
                               1.0.1's 27.103 mW (at least 15%)
``make power-solve``           lane 35.28 mW, tile 323.26 mW with each lane at its SpMV
                               figure, so the top draws 16.94 mW on the solve (clock 3.65
                               mW)
``make handoff``               41 files, each with the SHA-256 of the same hand-off on the
                               record runs' build; tile Liberty check 9 comparisons, 0 of
                               2,196 figures out of bounds; resolved constraints checked,
                               the lane copy without its reference register failing as it
                               must
=============================  ==============================================================
