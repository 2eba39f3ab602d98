Release 1.3
===========

Run ``release_1_3``: ``make signoff`` once, from a clean checkout of
commit ``b18e354`` with an empty ``build/`` of its own, on eight threads,
started 36 seconds into a session. It ran alone on the machine: no CI,
trial build or second sign-off shared it, and nothing interrupted it. The
lane and the ECO tile were signed off under the release bars
(``signoff run --release``), and both runs compared their figures with
``runs/signoff.csv`` and wrote nothing there. The script built release
1.1's lane and tile, release 1.2's ECO on that tile, and release 1.3's ECO
on release 1.2's, signed off the lane and release 1.3's ECO tile, and ran
the project's checks, the hand-off and the regression on it::

   == 8 threads, sign-off --release compares with runs/signoff.csv
   == lane_build: make lane-gds lane-views lane-routed-picture
      PASS lane_build (191 s, at most 1.9 GB in use)
   == lane_tree: make lane-tree
      PASS lane_tree (12 s, at most 1.2 GB in use)
   == lane_signoff: signoff run signoff/trsv_lane.toml -j 8 --release --out build/signoff/trsv_lane
      PASS lane_signoff (1520 s, at most 15.1 GB in use)
   == tile_build: make tile-gds tile-gds-check
      PASS tile_build (361 s, at most 3.1 GB in use)
   == eco_build: make eco-gds eco-def-check
      PASS eco_build (785 s, at most 3.2 GB in use)
   == eco2_build: make eco2-gds eco2-routed-picture
      PASS eco2_build (200 s, at most 3.2 GB in use)
   == eco2_signoff: signoff run signoff/trsv_tile_eco2.toml -j 8 --release --out build/signoff/trsv_tile_eco2
      PASS eco2_signoff (6154 s, at most 27.1 GB in use)
   == eco_equivalence: make eco-equivalence
      PASS eco_equivalence (24 s, at most 1.8 GB in use)
   == eco_level_count: make eco-level-count
      PASS eco_level_count (24 s, at most 1.2 GB in use)
   == eco_axi_reset_start: make eco-axi-reset-start
      PASS eco_axi_reset_start (4 s, at most 0.8 GB in use)
   == start_handshake: make -C formal ack-busy-ports
      PASS start_handshake (143 s, at most 0.9 GB in use)
   == flat_timing: make flat-timing
      PASS flat_timing (174 s, at most 2.2 GB in use)
   == scan_shift: make scan-shift
      PASS scan_shift (40 s, at most 1.6 GB in use)
   == four_state: make four-state
      PASS four_state (10 s, at most 1.8 GB in use)
   == lane_ports: make lane-ports lane-ports-mutant
      PASS lane_ports (484 s, at most 2.7 GB in use)
   == targets: make targets
      PASS targets (21 s, at most 1.5 GB in use)
   == power_solve: make power-solve
      PASS power_solve (1161 s, at most 8.4 GB in use)
   == handoff: make handoff
      PASS handoff (1114 s, at most 7.0 GB in use)
   == eco_regression: make eco-regression
      PASS eco_regression (1252 s, at most 29.6 GB in use)
   Failed steps: none
   Took 227 minutes on 8 threads
   19 passed, 0 failed

``/usr/bin/time`` gave an elapsed time of 3:47:55, 583% of a CPU on
average (76,299 s of user time) and 17.3 GB for the largest single
process. The script's own watch of the memory in use saw at most 29.6 GB,
in the regression's step.

The verdicts of the two sign-off runs::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  slack        36 of 36 items passed, 935 s
   PASS  power        4 of 4 items passed, 2194 s
   PASS  gatesim      24 of 24 items passed, 2630 s
   PASS  clocks       16 of 16 items passed, 2828 s
   PASS  ir           2 of 2 items passed, 3438 s
   PASS  mutants      2 of 2 items passed, 4076 s
   PASS  drc          3 of 3 items passed, 6134 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS trsv_tile_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The tile's report gives ``release: true`` and nothing not run. Its figures
equal those of run ``eco_1_3_record``: setup +0.054862 ns, hold +0.006862
ns, 3 cells added, 0 removed, 7 nets rerouted, 0 moved or resized,
27,208 synthesized cells, 42,955 placed cells and 322.797 mW with the
lanes. The lane's are those of release 1.2 (setup +0.1152 ns, hold
+0.009524 ns, 37.514 mW).

The layouts came out as before (``sha256sum``, first eight digits): the
lane's final DEF as in release 1.0 (``md5sum`` 487729e5...), release
1.1's tile as in run ``record_1_1`` (3560be9a...), release 1.2's ECO tile
as in run ``release_1_2`` (d326838c..., which ``make eco-def-check``
compares), and release 1.3's ECO tile as in run ``eco_1_3_dev``
(03935af4...). The pictures came out as committed, and the checkout was
clean at the end.

Steps on the ECO tile
---------------------

=============================  ==============================================================
Step                           Result in the run
=============================  ==============================================================
``make eco-equivalence``       the routed ECO netlist equals the patched RTL (14 s), and with
                               the AXI block's reset register held inactive it equals release
                               1.2's ECO netlist (2 s)
``make eco-level-count``       the patched RTL passes (``LEVEL_COUNT`` 266,240 of 266,240 in
                               2,130,024 cycles) and the bit 18 mutant fails (4,096)
``make eco-axi-reset-start``   56 cases, 2,946 checks, all pass on the patched RTL; release
                               1.2's RTL fails cases 2, 3, 11 and 12, as it must
``ack-busy-ports`` proofs      ``make -C formal ack-busy-ports``: ``ack_busy_ports``,
                               ``ack_busy_promise`` and ``ack_busy_reset_cover`` pass, and
                               both release 1.2 tasks fail, as they must
``make flat-timing``           0 failures in 4 reports; ``func`` setup +51.9 ps (SS), hold
                               +4.92 ps (FF), every lane port bit within its budget
``make scan-shift``            lane and tile shift through every chain, 37 checks pass; chain
                               35: 206 flops
``make targets``               22 met: spread 39.4 ps, taps 7.2 and 6.1 ps, 42,955 top cells,
                               2,806 hold buffers, top 22.69 mW on SpMV (16.3% under 1.0.1)
``make power-solve``           lane 34.8 mW, ECO tile 316.4 mW with each lane at its SpMV
                               figure, so the top draws 16.3 mW on the solve (clock 3.5 mW)
``make handoff``               41 files, each with the SHA-256 of run ``eco_1_3_handoff_par``;
                               tile Liberty check 9 comparisons, 0 of 2,196 figures out of
                               bounds; resolved constraints checked, the lane copy without
                               its reference register failing as it must
=============================  ==============================================================

The regression
--------------

``make eco-regression`` ran release 1.2's patched testbench of commit
``ce5de82``, unchanged, on the patched RTL and on the ECO netlist. On the
RTL all twelve runs ran in one batch::

   run            result   wanted   ended, s  verdict
   spmv           PASS     PASS            2  ok
   solve          PASS     PASS            6  ok
   solve6         PASS     PASS            6  ok
   backpressure   PASS     PASS            6  ok
   core_reset     PASS     PASS            6  ok
   axi_reset      PASS     PASS            6  ok
   malformed      PASS     PASS            6  ok
   regs           PASS     PASS            6  ok
   fp_special     PASS     PASS            4  ok
   budgets        PASS     PASS            9  ok
   ordering       PASS     PASS            6  ok
   err_irq        PASS     PASS            6  ok
   ECO REGRESSION PASS: 12 runs as expected

At gate level the nine runs of the gate-level list ran in
one batch, from random two-state values::

   run            result   wanted   ended, s  verdict
   solve          PASS     PASS         1241  ok
   solve6         PASS     PASS          879  ok
   backpressure   PASS     PASS          763  ok
   core_reset     PASS     PASS          906  ok
   axi_reset      PASS     PASS          648  ok
   malformed      PASS     PASS          802  ok
   regs           PASS     PASS          473  ok
   fp_special     PASS     PASS          354  ok
   err_irq        PASS     PASS          859  ok
   ECO REGRESSION PASS: 9 runs as expected
   batch: exit 0, 1241 s wall

``spmv``, ``ordering`` and ``budgets`` ran on the patched RTL alone, where
the equivalence proof stands for the netlist. No run differs from its
expectation, and ``eco/1_3/regression_expected.txt`` lists no failure.

Not done
--------

* The gate-level regression leaves out ``spmv``, ``ordering`` and
  ``budgets`` (60, 38 and 158 minutes in run ``release_1_2_regression``).
* ``solve`` ended 1,241 s after its batch started, over the 20 minutes
  that the gate-level list otherwise keeps to, and stays in it.
* ``make tile-ir`` and release 1.1's flat timing were not run on this
  build. The static drop of the integration notes is sign-off's ``ir``
  check of this run (0.78% on ``VDD`` and 0.84% on ``VSS``).
