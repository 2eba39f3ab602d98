Solve throughput with evenly spread columns
===========================================

Run ``throughput_1_4``: ``make throughput`` on commit ``783a5f7``, on the
RTL with the simulator, eight threads. Run ``cases_1_4`` is the
regeneration of the ``solve`` and ``solve6`` cases at commit ``a00972c``
and the bench runs on it.

The workloads
-------------

``scripts/make_cases.py`` draws the ``solve`` (eight nonzeros a row) and
``solve6`` (six a row) cases as 32 levels of 64 rows. Each level takes
eight rows in each lane, drawn at random from the lane's rows that no
earlier level took, and each of a row's terms gathers a distinct column
drawn uniformly at random over the x of every earlier level. Each lane's
eight rows are interleaved in turn, and the first level, with no terms,
gives x = b x (1/d). Every other case came out byte for byte as before.
The old cases put 64 consecutive rows in a level, four a bank in every
lane, and drew a row's terms from distinct lanes rotated from three times
the row, so that every row of a lane gathered from the same lanes.

``make throughput`` writes the same shape at 4, 5, 6 and 8 nonzeros a row,
each at four seeds of its own (1000 x seed + row length), and runs the
bench's ``solve6`` run on each with ``rtl/`` and with release 1.3's RTL
(commit ``d0ab702``'s ``rtl/`` with its two patches).

Results
-------

Nonzeros a cycle, from the first ``NZ`` or ``NZ_LAST`` taken to the last
result sent, every run ``BENCH PASS``::

   RTL          a row seeds  lowest highest   each seed
   release_1_3      4     4   2.987   3.028   3.028 2.997 2.992 2.987
   release_1_3      5     4   3.348   3.380   3.351 3.376 3.348 3.380
   release_1_3      6     4   3.635   3.673   3.637 3.635 3.640 3.673
   release_1_3      8     4   4.083   4.095   4.093 4.092 4.095 4.083
   release_1_4      4     4   3.469   3.508   3.482 3.488 3.469 3.508
   release_1_4      5     4   3.870   3.918   3.870 3.918 3.913 3.870
   release_1_4      6     4   4.186   4.223   4.186 4.202 4.220 4.223
   release_1_4      8     4   4.660   4.694   4.694 4.676 4.682 4.660

On the committed cases (run ``cases_1_4``, the bench's ``solve`` and
``solve6`` runs on the RTL):

==================================  ================  ================
RTL                                 ``solve`` (8)     ``solve6`` (6)
==================================  ================  ================
release 1.3                         4.099             3.658
eight x-store entries a bank alone  4.400             3.947
release 1.4 (both changes)          4.689             4.215
==================================  ================  ================

The goals ask for 4.0 (0.5 a lane). On release 1.3 ``solve6`` misses it
and ``solve`` meets it. The middle row is a trial copy with the write
queue alone enlarged, which was not laid out.

Causes and the mend
-------------------

* A row's x write holds one of its bank's write-queue entries from the
  issue of its closing term until the x is in the SRAM, twelve or more
  cycles. With four entries a bank, a fifth row of a level closing on one
  bank waited for the first x of that bank. The queue now has eight
  entries a bank. The result buffer's eight entries bound the closing
  terms under way, so only queued ``LOAD_X`` writes can still hold a
  closing term; probes in a scratch copy counted no cycle in which a
  closing term waited for the write queue or the result buffer in either
  case, and 22 (``solve6``) and 14 (``solve``) cycles over the eight
  lanes in which a first term waited for the b/1/d bank of a closing
  term.
* Each bank's arbiter granted on its own among the lanes that offered it
  either of their two oldest requests, so a lane that won two banks kept
  one and the other stayed idle that cycle. The crossbar now grants in two
  steps: each bank first grants one of the oldest requests that ask for
  it, and a bank that no oldest request asks for then grants one of the
  second-oldest requests of the lanes still without a grant. An assertion
  in the crossbar fails when a bank is left idle while a lane without a
  grant offers it an entry; with release 1.3's allocation it fails in the
  ``solve6`` run.

Every bench run passes on the new RTL, and the lane port monitor passes
its ``budgets``, ``solve``, ``backpressure``, ``spmv`` and ``solve6``
runs, with every conflict-free gather at 9 cycles and every level release
at 8. SpMV rose from 6.696 to 7.258 nonzeros a cycle.
