Release 1.0.1
=============

Run ``release_1_0_1``: ``make signoff`` once, alone, from a clean checkout
of commit ``60ab5e0`` with an empty ``build/``, on eight threads. The
sign-off runs compared their figures with ``runs/signoff.csv`` and wrote
nothing there. The run was not interrupted::

   == 8 threads, sign-off compares with runs/signoff.csv
      PASS lane_build (61 s, at most 1.6 GB in use)
      PASS lane_tree (4 s, at most 0.9 GB in use)
      PASS lane_signoff (503 s, at most 18.8 GB in use)
      PASS tile_build (160 s, at most 3.4 GB in use)
      PASS tile_signoff (2419 s, at most 27.0 GB in use)
      PASS flat_timing (62 s, at most 2.2 GB in use)
      PASS scan_shift (17 s, at most 1.7 GB in use)
      PASS four_state (6 s, at most 1.8 GB in use)
      PASS lane_ports (151 s, at most 2.5 GB in use)
      PASS targets (10 s, at most 1.1 GB in use)
      PASS power_solve (621 s, at most 5.5 GB in use)
      PASS handoff (1595 s, at most 2.6 GB in use)
   Failed steps: none
   Took 93 minutes on 8 threads
   12 passed, 0 failed

The memory figure is the machine's memory in use (total less available),
sampled every 5 s while the step ran, with nothing else running. The
sign-off command's verdicts::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  gatesim      22 of 22 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 677 s
   PASS  drc          3 of 3 items passed, 2410 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trsv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's and the tile's final DEFs are byte for byte those of release
1.0 (``md5sum`` of ``trsv_lane.def`` 487729e5..., ``trsv_tile.def``
f59f3c94...), the pictures came out unchanged, and the checkout was clean
at the end, so the hand-off's manifest names the commit alone. The
hand-off gathered 41 files. Within it, the tile's Liberty check passed
its 9 comparisons (view against the routed tile within 1.0 ps in the
timer, and never optimistic against OpenROAD, which finds up to 15.2 ps
less hold on ``axi_arvalid`` at SS), and the resolved constraints gave
the project's port slacks to 0.0000 ps on 1,740 lane and 4,528 tile port
bits. The copy without its reference register failed the check, as it
must.

=========================================  ==================  ==================
Figure                                     lane                tile
=========================================  ==================  ==================
setup slack, worst corner                  +115.2 ps           +51.8 ps
hold slack, worst corner                   +9.5 ps             +21.6 ps
power, SpMV at TT                          37.5 mW             327.2 mW
power, solve at TT (lane run, top run)     34.8 mW             319.0 mW
mutants caught, all and control            30/30, 20/20        30/30, 20/20
gate-level runs                            22 of 22            22 of 22
=========================================  ==================  ==================

The tile's solve run counts each lane at the lane's own SpMV figure, so
the tile on the solve is the top's 18.9 mW and eight times the lane's
34.8 mW, 297.3 mW. Flat timing met setup with 52 ps and hold with 10 ps
to spare, with every lane port bit inside its budget, the same per-port
table as ``runs/flat_release_1_0.txt``. The lane port check held 664
release gaps to 8 cycles and 34,330 conflict-free gathers to 9 cycles in
each of its three views (``runs/lane_ports.rst``).

CI (``.ci/run`` with an empty ``HOME``) passed 7 of 7 steps on a clean
clone of commit ``dcbec46``, which adds the lane port check on the RTL to
CI and records to the release commit::

   PASS tile_function (171 s)
   PASS lane_function (49 s)
   PASS fpu_unit (4 s)
   PASS four_state (0 s)
   PASS lane_ports (11 s)
   PASS lane_flow (76 s)
   PASS tile_early (59 s)
   7 passed, 0 failed

The release bars were then run alone on the same build, one level after
the other (``signoff run --release``, runs ``lane_release_1_0_1`` and
``tile_release_1_0_1``)::

   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trsv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier start of the lane's release run had stopped without a verdict
when the session's processes were ended, and was started again.
