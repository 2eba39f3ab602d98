Release 1.1
===========

Run ``release_1_1``: ``make signoff`` once, alone, from a clean checkout
of commit ``6693f1d`` with an empty ``build/``, on eight threads. The
sign-off runs compared their figures with ``runs/signoff.csv``, which run
``record_1_1`` (``make record`` on the same layout, 12 of 12 steps in 82
minutes) had written, and wrote nothing there. The run was not
interrupted::

   == 8 threads, sign-off compares with runs/signoff.csv
      PASS lane_build (83 s, at most 1.7 GB in use)
      PASS lane_tree (4 s, at most 0.9 GB in use)
      PASS lane_signoff (663 s, at most 17.1 GB in use)
      PASS tile_build (151 s, at most 3.1 GB in use)
      PASS tile_signoff (2577 s, at most 26.8 GB in use)
      PASS flat_timing (57 s, at most 2.2 GB in use)
      PASS scan_shift (14 s, at most 1.7 GB in use)
      PASS four_state (4 s, at most 1.0 GB in use)
      PASS lane_ports (112 s, at most 2.5 GB in use)
      PASS targets (8 s, at most 1.3 GB in use)
      PASS power_solve (612 s, at most 5.3 GB in use)
      PASS handoff (1486 s, at most 2.3 GB in use)
   Failed steps: none
   Took 96 minutes on 8 threads
   12 passed, 0 failed

A first start of this run was ended by hand after its tile build,
because CI ran beside it on the same machine, and the run was started
again from an empty ``build/``. The sign-off command's verdicts::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  gatesim      22 of 22 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trsv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's final DEF is byte for byte that of release 1.0 (``md5sum``
487729e5...), and the tile's is that of run ``record_1_1`` (``sha256sum``
3560be9a...). The pictures came out as committed and the checkout was
clean at the end. The hand-off gathered 41 files, its tile Liberty check
passed its 9 comparisons, and the resolved constraints gave the project's
port slacks to 0.0000 ps on 4,528 tile port bits. The lane copy without
its reference register failed the check, as it must.

``make targets`` in the run::

   top register spread, slow    39.3 ps (538.1 to 577.5), at most 60 ps                 PASS
   H-tree taps, slow            7.2 ps apart (302.6, 305.0, 300.5, 297.8), at most 20 ps PASS
   H-tree taps, fast            6.1 ps apart (214.2, 216.3, 212.2, 210.2), at most 20 ps PASS
   top placed cells             42934, without lanes, fill, decaps and taps, at most 45000 PASS
   top hold buffers             2800, at most 3000                                      PASS
   top power, SpMV, typical     22.69 mW, clock 3.68 mW, 16.3% under 27.103 mW, at least 15% PASS
   SLVT share, tile, top cells  12.69% of 42934 cells, at most 32%                      PASS
   targets: pass, 22 targets met

=========================================  ==================  ==================  ==================
Figure                                     lane                tile, 1.0.1         tile, 1.1
=========================================  ==================  ==================  ==================
setup slack, worst corner                  +115.2 ps           +51.8 ps            +54.8 ps
hold slack, worst corner                   +9.5 ps             +21.6 ps            +6.9 ps
flat setup and hold slack                                      +52 and +10 ps      +52 and +6 ps
port registers from the mean (sign-off)    10.1 ps             133.1 ps            25.1 ps
clock skew (sign-off)                                          253.5 ps            43.9 ps
top power, SpMV at TT                                          27.10 mW            22.69 mW
top power, solve at TT                                         18.9 mW             16.29 mW
tile power, SpMV at TT                     37.5 mW             327.2 mW            322.8 mW
static drop, worst rail                    0.57%               0.87%               0.84%
top placed cells                                               68,903              42,934
=========================================  ==================  ==================  ==================

CI (``.ci/run`` with an empty ``HOME``, clean clone of commit
``6693f1d``) passed its 7 steps in about 8 minutes.
