Release 1.2
===========

Run ``release_1_2``: ``make signoff`` once, from a clean checkout of
commit ``ce5de82`` with an empty ``build/`` of its own, on eight threads.
Nothing interrupted it until its last step, the regression, which was
stopped by hand (below). The sign-off runs compared their figures
with ``runs/signoff.csv`` and wrote nothing there. The script built
release 1.1's lane and tile, then the error interrupt ECO on that tile,
signed off the lane and the ECO tile, and ran the project's checks, the
hand-off and the regression on the ECO tile::

   == 8 threads, sign-off compares with runs/signoff.csv
      PASS lane_build (139 s, at most 2.2 GB in use)
      PASS lane_tree (9 s, at most 2.0 GB in use)
      PASS lane_signoff (1203 s, at most 22.1 GB in use)
      PASS tile_build (284 s, at most 10.4 GB in use)
      PASS eco_build (187 s, at most 4.4 GB in use)
      PASS eco_signoff (5411 s, at most 37.9 GB in use)
      PASS eco_equivalence (15 s, at most 3.1 GB in use)
      PASS flat_timing (145 s, at most 2.2 GB in use)
      PASS scan_shift (41 s, at most 3.1 GB in use)
      PASS four_state (12 s, at most 2.5 GB in use)
      PASS lane_ports (435 s, at most 6.9 GB in use)
      PASS targets (16 s, at most 4.3 GB in use)
      PASS power_solve (1494 s, at most 28.9 GB in use)
      PASS handoff (3169 s, at most 29.6 GB in use)
      FAIL eco_regression (7663 s, at most 47.1 GB in use), stopped by hand
   Failed steps: eco_regression
   Took 337 minutes on 8 threads
   14 passed, 1 failed

Other work shared the machine during the run: a build of the working
tree's layout in another folder for a trial hand-off on the ECO tile,
sign-off's parasitics, gate-level and mutants checks of the working tree,
the testbench work of the next commits, a first ``signoff run --release``
of the tile from the solve power step on, and CI and both levels'
``signoff run --release`` during the regression. That is why the whole
sign-off runs took
longer than in run ``record_1_2`` (5,411 s against about 3,000 s for the
ECO tile) and the memory figures include the other jobs. The verdicts of
the whole sign-off runs::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 3421 s
   PASS  drc          3 of 3 items passed, 5394 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS trsv_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lane's final DEF is byte for byte that of release 1.0 (``md5sum``
487729e5...), release 1.1's tile that of run ``record_1_1``
(``sha256sum`` 3560be9a...) and the ECO tile that of run ``record_1_2``
(``sha256sum`` d326838c...).

The pictures came out as committed, and the checkout was clean at the
end.

Steps on the ECO tile
---------------------

=============================  ==============================================================
Step                           Result in the run
=============================  ==============================================================
``make eco-equivalence``       the routed ECO netlist equals the patched RTL (10 s), and with
                               ``ERR_IRQ_EN`` held at 0 it equals release 1.1's netlist (3 s)
``make flat-timing``           0 failures in 4 reports; ``func`` setup +51.9 ps (SS), hold
                               +4.9 ps (FF, a station's ``nz_data`` input), every lane port
                               bit within its budget
``make scan-shift``            chain 35: 206 flops
``make targets``               22 met: spread 39.4 ps, taps 7.2 and 6.1 ps, 42,952 top cells,
                               2,805 hold buffers, top 22.69 mW on SpMV (16.3% under 1.0.1)
``make power-solve``           lane 34.8 mW, ECO tile 316.4 mW with each lane at its SpMV
                               figure, so the top draws 16.3 mW on the solve
``make handoff``               41 files from the lane and the ECO tile, tile Liberty check 9
                               comparisons within bounds, resolved constraints checked, the
                               lane copy without its reference register failing as it must
=============================  ==============================================================

Release 1.1's run gave flat hold +6 ps. The ECO's worst flat hold path
runs from a tile input to a station register that the ECO did not touch,
and its 1.1 ps difference was not traced, because release 1.1's flat
timing was not run again on this build.

The regression
--------------

``make eco-regression`` ran release 1.1's testbench on the ECO netlist,
every run in one batch. It was stopped by hand after 128 minutes, at the
six-hour mark of the session, by ending the simulator's batch process, so
the step failed and the script finished::

   run            result   wanted   ended, s  verdict
   spmv           PASS     PASS         3614  ok
   solve          PASS     PASS         1132  ok
   solve6         PASS     PASS         1000  ok
   backpressure   PASS     PASS          750  ok
   core_reset     PASS     PASS          938  ok
   axi_reset      PASS     PASS          589  ok
   malformed      PASS     PASS          733  ok
   regs           FAIL     FAIL          524  ok
   fp_special     PASS     PASS          410  ok
   budgets        -        PASS         7243  WRONG
   ordering       PASS     PASS         2162  ok
   ECO REGRESSION FAIL: 1 of 11 runs not as expected

``regs`` failed with exactly the two listed ``CTRL`` messages. ``budgets``
runs on a single thread. It had started operation 55 at cycle 38,598 of
about 54,000, and each of its last SpMV operations (3,800 cycles) took 10
to 15 minutes, against 45 minutes for the first 34,788 cycles in run
``eco_regression_1``. At that rate it would have reached the commit's
three-hour limit. The limit is now six hours (a later commit), and the
regression needs a run alone. Its peak memory, about 30 GB while all
eleven runs were building and starting, ended the first tile release run
below.

Regression run alone
--------------------

Run ``release_1_2_regression`` ran ``make eco-regression`` again on the
same build of ``ce5de82``, in its own session, with the six-hour limit of
the later commit given on make's command line
(``ECO_RUN_SECONDS=21600``). Its eleven runs built and started alone. The
tile's release run below started 41 minutes in, once the batch had fallen
to three runs, and short simulations and proofs of the later commits ran
beside it on two threads::

   run            result   wanted   ended, s  verdict
   spmv           PASS     PASS         3625  ok
   solve          PASS     PASS         1353  ok
   solve6         PASS     PASS         1145  ok
   backpressure   PASS     PASS          797  ok
   core_reset     PASS     PASS          962  ok
   axi_reset      PASS     PASS          648  ok
   malformed      PASS     PASS          778  ok
   regs           FAIL     FAIL          519  ok
   fp_special     PASS     PASS          364  ok
   budgets        PASS     PASS         9455  ok
   ordering       PASS     PASS         2296  ok
   ECO REGRESSION PASS: 11 runs as expected
   batch: exit 0, 9456 s wall

``budgets`` ended with ``28659 passed, 0 failed`` after 158 minutes, 13
to 20 minutes for each of its last SpMV operations. ``regs`` failed with
exactly the two listed ``CTRL`` messages. With this run, every step of
``make signoff`` on ``ce5de82`` has passed on the same build, the
regression in a session of its own.

Release bars
------------

``signoff run --release`` on this build, with its own ``--out``. The
lane's ran in the first session::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO tile's first two release runs did not finish. The first, started
beside the solve power step, was ended by the out-of-memory killer when
the regression started, after 28 checks had passed. The second was
stopped by hand in its DRC at the first session's six-hour mark, after 27
had passed and none had failed. The third (run
``release_1_2_tile_release``) ran beside the regression's last three runs
and finished in 94 minutes, at most 17.8 GB for its largest process::

   PASS  frozen       7 of 7 items passed, 543 s
   PASS  slack        36 of 36 items passed, 1077 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 3572 s
   PASS  drc          3 of 3 items passed, 5638 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS trsv_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal those of the whole run above (setup 0.054862 ns, hold
0.006862 ns, 25 cells added, 7 removed, 84 nets rerouted, 0 moved or
resized).

Flat hold against release 1.1
-----------------------------

Run ``flat_1_1_on_release_1_2`` extracted release 1.1's tile on the same
build (``signoff run signoff/trsv_tile.toml --only parasitics``) and ran
``make flat-timing`` on it into a folder of its own. It gave hold +6.24
ps, so the ECO tile's +4.92 ps is the ECO's. The eight worst hold
endpoints are the same registers in both reports, the nonzero stations'
``skid_data`` inputs behind ``nz_data``, each with the same required time
and an arrival 1.33 to 1.34 ps earlier on the ECO tile::

   release 1.1  g_nz[3].g_station[0].u_station.skid_data[57]  432.37  438.62  6.24
   ECO          g_nz[3].g_station[0].u_station.skid_data[57]  432.36  437.28  4.92

These paths start at tile inputs, whose input delays the flat timing
script gives against a reference register's clock pin, the register
nearest the mean clock arrival. That choice differs between the two
extractions (``u_xbar.response_data[48]`` in release 1.1,
``g_rs[3].g_station[1].u_station.head_data[8]`` on the ECO tile), which
moves every input path by the same amount. The paths' own wiring was not
compared.

Not done
--------

* The whole ``make signoff`` ran in two sessions on one build: the
  regression's verdict and the ECO tile's release bars come from the
  second.
