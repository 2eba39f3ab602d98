Release 1.4: the record runs
============================

Run ``record_1_4``: ``signoff run --record`` on the lane and on the tile,
in working clones of main, each level built with ``make`` on eight
threads. The lane was built from commit ``8b29402``, whose lane inputs
are those of ``f8cfb32``, and signed off with the testbench of
``fdcb922``. The tile was built from ``f8cfb32`` on that lane. Both runs
wrote their figures to ``runs/signoff.csv`` (commit ``01af4cf``), which
``make signoff`` compares with::

   SIGNOFF PASS trsv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trsv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run took 3,520 s alone on the machine.

Figures
-------

=================================  ==============  ==============
Figure                             Lane            Tile
=================================  ==============  ==============
synthesized cells                  23,267          28,307 (top)
placed cells, sign-off's count     31,226          43,902 (top)
cells over both levels                             214,398
die                                197.856 x 88.56 822.528 x 272.16
setup slack, func SS               +94.1 ps        +61.3 ps
hold slack, worst corner           +4.4 ps (FF)    +10.5 ps (FF)
clock skew, sign-off               18.9 ps         34.3 ps
power, SpMV workload               38.29 mW        329.43 mW
static drop                        0.57%           1.02%
``solve`` / ``solve6`` / ``spmv``  4.689 / 4.215 / 7.258 nonzeros a cycle
=================================  ==============  ==============

The lane's worst hold is an input port, ``gr_data[26]`` to the gather
unit's response register, at the fast corner, against the port's
budgeted minimum delay. Flat timing times the real path (run
``flat_1_4``).

Earlier attempts
----------------

* The first lane run failed its ``regs`` run, because the lane's
  configuration still ran release 1.1's testbench, which does not know
  ``CTRL`` bit 2 of release 1.2's register block (commit ``60c4da2``).
* The first tile function run found two survivors in the x store,
  ``write_space`` held at 1 and the write wait held in reset, which
  release 1.3's six-row bursts no longer reach with eight entries a bank.
  The ``budgets`` run gained sixteen-row bursts (commits ``9732c7c`` and
  ``fdcb922``), and both levels then caught 30 of 30 and 20 of 20.
* The first tile run failed ``electrical``: three result nets of lane 2
  reached 354 ps of slew at sign-off against 320 ps, where the router's
  timer read 183 ps. The ECO stage now splits lane output nets of more
  than 150 ps of resistance times capacitance (commit ``f8cfb32``, 22
  nets).

Flat timing (run ``flat_1_4``)
------------------------------

``make flat-timing`` on the two record runs' netlists and parasitics,
with the SRAMs' hold checks no longer derated::

   func, SS: setup WNS 0.061 ns, hold WNS 0.028 ns, worst SRAM input hold 0.090 ns
   func, FF: setup WNS 0.289 ns, hold WNS 0.010 ns, worst SRAM input hold 0.021 ns
   shift, SS: setup WNS 4.262 ns, hold WNS 0.028 ns
   shift, FF: setup WNS 5.079 ns, hold WNS 0.010 ns
   PASS: flat timing and lane port budgets, 0 failures in 4 reports

The worst hold at an SRAM input, 21 ps at the fast corner, is on
``wd_in[17]`` of lane 1's x store bank 0.

Targets (run ``targets_1_4``)
-----------------------------

``make targets`` on the same layouts: 20 targets met, 2 missed and 2
lines for information, of 24 lines. Both misses are release 1.1's
targets of the top:

* hold buffers of the top: 3,071 against at most 3,000 (2,806 in release
  1.3). The crossbar's second set of 16 arbiters and its tickets add
  short scan and data paths.
* the top's power on SpMV: 23.11 mW, 14.7% under release 1.0.1's
  27.103 mW, against at least 15% (22.69 mW in release 1.3). SpMV runs
  7.258 nonzeros a cycle against 6.696, so the same workload ends sooner
  with more switching a cycle. The top's power for each nonzero a cycle fell from 3.39
  to 3.18 mW.
