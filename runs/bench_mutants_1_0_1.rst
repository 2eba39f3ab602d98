Testbench: the two surviving mutants of release 1.0
===================================================

Runs ``mutants_lane_1_0_1`` and ``mutants_tile_1_0_1`` (``signoff run
--only bench,mutants`` at each level, default draw), before and after
the testbench change.

Release 1.0 passed both mutants checks with one survivor at each level::

   96,control,survived,,"rtl/lane/trsv_gather.sv:130: 'release_level && !release_finish' stuck at 0 ..."
   7,all,survived,,"rtl/tile/trsv_xbar.sv:128: u_xbar.g_queue[5].u_queue.second_valid stuck at 0 ..."

The first makes every lane release a level 9 cycles after the last x
write instead of 8. The testbench held the two-level gap at the ports
only to the interface's bound of 35 cycles and to equality between
pairs, and the gap rose from 32 to 33, so nothing failed. The second
leaves lane 5's crossbar queue offering only its oldest request. In the
head-of-line case lane 5 fell six cycles behind its control lane, inside
the bound of eight.

The testbench cannot watch the lane ports, because the sign-off command
fails a bench that names anything inside the design. The interface now
gives the exact port figures that follow from its tables, with the stage
at each edge: a single SpMV nonzero takes exactly 28 cycles from lanes
0, 1, 4 and 5 and 30 from the far lanes, and the second result of the
two-level case follows the first by exactly 32 cycles, one more for a far
gathering lane and one less for a far first lane. The ``budgets`` run
asserts both on every pair, with every lane as the gathering lane once.
Eight new SpMV operations give every crossbar queue a stream of requests
to a bank that five other lanes keep busy, every 8 to 12 terms at random,
with requests to a free bank between them, against a control lane whose
requests all find free banks. Every lane must finish within 16 cycles of
its control. The random spacing is needed, because at a fixed spacing of
eight a queue that offered only its oldest request fell into step with
the busy bank's arbiter and lost nothing.

==================================  =================  =================
Figure                              Release 1.0        Release 1.0.1
==================================  =================  =================
lane mutants caught, all, control   30/30, 19/20       30/30, 20/20
tile mutants caught, all, control   29/30, 20/20       30/30, 20/20
``budgets`` run time, RTL           1.9 s              3.4 s
lane 5 behind, mutant 7             6 cycles (of 8)    67 cycles (of 16)
==================================  =================  =================

All eleven runs take 7.0 s on the RTL, against sign-off's 40 s. On the
correct RTL the new check's victims are at most 5 cycles behind their
control lanes. At the lane, two of the thirty drawn mutants were proved
to change no output and were replaced.

The failing lines of the two mutants are::

   FAIL operation 1: lane 0 to lane 7 takes 34 cycles between the levels' results, expected lane 0 to lane 7 in exactly 33
   FAIL operation 54: lane 5 with busy-bank requests ahead of free-bank ones takes 3331 cycles, lane 0 beside it 3264, bound 16 more

The same kind of mutant for every queue and bank (a queue that never
offers its second request for one bank), applied by hand to a copy of
the RTL, fell 46 to 92 cycles behind in all 128 cases. The single-request
figure was seen to fail on a copy with an extra station on lane 0 (30
cycles against 28). Gate level passed at both levels, 22 of 22 items.

The bound of 16 cycles is a margin, not a figure of the specification. A
long wait at the busy bank can fill the 16-entry reorder buffer now and
then, which costs the victim a few cycles on the correct RTL. The exact
single-request figure holds for SpMV, and the exact level figure for the
documented one-row, two-level case only. The lane port check
(``runs/lane_ports.rst``) measures the release gap and the round trip at
the lane ports themselves.
