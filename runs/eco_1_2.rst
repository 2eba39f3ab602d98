Error interrupt ECO
===================

Run ``record_1_2``, on the build of release 1.1's files with the ECO of
*Norham-TRSV error interrupt ECO* on top, on eight threads. The lane's and
release 1.1's tile layouts were those of run ``record_1_1`` and were not
rebuilt. ``make record`` signed off the lane with ``--record`` (``SIGNOFF
PASS trsv_lane: 28 passed``, its 18 rows of ``runs/signoff.csv``
unchanged). Its ECO sign-off was then ended by the out-of-memory killer at
47.1 GB, because the first version of the script ran the gate-level
regression beside it. The script now runs the regression last and alone,
and the ECO tile's sign-off was run again alone with ``--record``, which
wrote its 26 rows. The project's own checks were then run by hand on the
same layout, as the record below gives.

Patch
-----

``eco/rtl.patch`` adds ``CTRL`` bit 2 (``ERR_IRQ_EN``) to the AXI4-Lite
block and ORs any bit of ``ERROR`` into ``irq`` under it. Synthesis of the
patched RTL with the tile's script gave 27,114 cells against 27,106 and
two registers more: ``error_irq_enable_q`` and ``data_q[2]``, the held
write data bit that release 1.1 had dropped with the unread
``axi_wdata[2]``. The patch script found two registers whose next state
changed, ``irq`` and ``axi_rdata[2]``, by random simulation of both
netlists from the registers' outputs and the ports (16,384 patterns).

The copy of the four cones stopped at 38 nets of the start layout and
added 17 gates, one of them an input buffer for ``axi_wdata[2]``. Merging
the old next state of ``irq`` or ``axi_rdata[2]`` with one AND-OR gate was
tried first and found no net of the start layout that gives the new term,
so both cones were copied. Six gates of the old cones and the hold buffer
in front of one of them were left unloaded and removed.

=====================================  ==========  ==========================
ECO stage, ``build/eco/logs/eco.log``  Count       Cells
=====================================  ==========  ==========================
registers added (scan flops)           2           ``SDFHx1``
gates copied                           16          AO32, OA332, OR3, INV, ...
port buffer                            1           ``BUFx2``
hold buffers                           6           ``HB1`` to ``HB4``
gates and buffer removed               7           ``_31978_`` to ``_31981_``,
                                                   ``_48100_``, ``_48101_``,
                                                   ``hold22892``
fill cells cleared and refilled        542 / 520
nets routed again by the stage         82
=====================================  ==========  ==========================

The two registers joined chain 35 (``clk_axi``) after ``data_q[0]`` and
``level_count_q[4]``, on those flops' clock leaves and scan enable nets,
and the chain grew from 204 to 206 flops. Hold repair ran with every start
cell and every net that no new cell touches kept from it. It found three
endpoints, the worst ``data_q[2]/D`` from the port at -64.3 ps, and fixed
them with six buffers.

Two faults of the first builds were found by sign-off's partial runs and
mended in the patch script. New register names were given to the
database without the escaped brackets that its other registers carry, so
the extraction lost the pins of ``data_q[2]`` (five nets with partial
parasitics, and a power check that could not read the SPEF). And the copy
hung four cone inputs straight on their ports (``port_buffers`` failed on
``axi_araddr[4:2]`` and ``axi_wdata[2]``). It now takes a port's buffered
net where the start layout has one and adds a buffer where it has none.
A first hold repair, with the start cells free, resized 22 of them and
took the wires off 269 nets, so that sign-off counted 115 nets rerouted
against the limit of 100. Keeping the start cells and untouched nets from
the repair brought that to 84.

Results
-------

=========================================  ==================  ==================
Figure                                     Release 1.1         ECO tile
                                           (``record_1_1``)    (``record_1_2``)
=========================================  ==================  ==================
sign-off setup slack                       +54.9 ps            +54.9 ps
sign-off hold slack                        +6.9 ps             +6.9 ps
tile power, SpMV, typical                  322.8 mW            322.8 mW
synthesized cells of the top               27,106              27,114
top placed cells, every kind               42,934              42,952
cells added / removed (frozen check)                           25 / 7
cells moved / resized                                          0 / 0
nets rerouted (frozen check)                                   84
chain 35                                   204 flops           206 flops
=========================================  ==================  ==================

The ECO's flow timing after its own extraction gave setup +43.7 ps and
hold +12.7 ps (43.7 and 12.9 ps on the start layout). Every new endpoint
meets setup with over 700 ps and hold with over 20 ps at the flow's
corners. Sign-off's figures of the tile did not move at the resolution it
prints.

``make eco-equivalence``: the routed ECO netlist equals the patched RTL
(8 s), and with ``ERR_IRQ_EN`` held at 0 it equals release 1.1's netlist
(2 s). The checker holds top inputs alone, so the register's ``QN`` net
was tied high in a copy of the netlist. Tied low instead, the proof fails
on ``irq`` and ``axi_rdata[2]``, as it must.

``make eco-regression`` (release 1.1's testbench on the ECO netlist, run
``eco_regression_1``, 47 minutes on eight threads) gave the expected
result on ten runs. ``regs`` failed with exactly the two listed ``CTRL``
messages. The ``budgets`` run reached its 45-minute limit at cycle 34,788
without a verdict, so the check failed. It has not been run again with
the new limit of 90 minutes (now six hours).

Sign-off
--------

The ECO tile's sign-off, with ``--record``::

   PASS  equiv        6 of 6 items passed, 203 s
   PASS  frozen       7 of 7 items passed, 285 s
   PASS  rtl          6 of 6 items passed, 401 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  bench        16 of 16 items passed, 634 s
   PASS  coverage     4 of 4 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 2951 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS trsv_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Not run
-------

``make signoff`` from a clean checkout, with the record compared, was not
run, and neither was ``signoff run --release`` at either level. The
hand-off and the solve power step were not run on the ECO tile.
The project's own checks on the ECO tile, run by hand with the variables
that ``make signoff`` now passes (``scripts/signoff.sh``):

=============================  ======  ==============================================
Check                          Result  Figure
=============================  ======  ==============================================
``make flat-timing``           PASS    0 failures in 4 reports, every lane port bit
                                       within its budget
``make scan-shift``            PASS    chain 35: 206 flops, non-inverting
``make four-state``            PASS    every control output known from cycle 16
``make lane-ports``            PASS    with the mutants, as in release 1.1
``make targets``               PASS    22 met: spread 39.4 ps, taps 7.2 / 6.1 ps,
                                       42,952 top cells, 2,805 hold buffers,
                                       top power 22.69 mW (16.3% under 1.0.1)
=============================  ======  ==============================================

The first pass of the hand-run checks failed in scan shift, four-state and
the lane ports, because the ECO's start layout was named through
``TILE_FINAL``, which those checks point at the ECO tile, so the patch
step read the ECO's own netlist as its start. ``ECO_START`` now names
release 1.1's final layout directly, and the three checks passed. The
rebuilt ECO DEF was byte for byte the one that sign-off read
(``sha256sum`` d326838c...).

Those steps ran later in the release run ``release_1_2``
(``runs/release_1_2.rst``).

Edge checks of the interrupt
----------------------------

After release 1.2's commit, the patched testbench's ``+test=err_irq`` run
gained checks of the interrupt's edges: ``ERROR`` and ``irq`` after 31
starts, four core resets against P5, P7 and P9, 24 core resets 1 to 12
cycles after a malformed beat, one AXI reset pulse of a single cycle, and
``START`` at each edge from P0 to P9 of ten core resets. Each new check
was seen to fail on release 1.1's RTL (176 failures) or on one of 15
scratch mutants of the patched RTL. Two figures of the interface were
wrong and were corrected (*Design review*, rows 44 and 45).

Run ``eco_bench_edges`` took the design, bench and coverage lines below
from ``signoff run --only lock,design,bench,coverage`` on the patched
sources, and the gate-level and mutants lines from ``--only
gatesim,mutants`` on a build of the ECO tile in the working tree, built on
four and six threads, so that its layout is not the release's::

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 558 s
   PASS  coverage     4 of 4 items passed, 570 s
   PASS  gatesim      24 of 24 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1411 s

The twelve runs took 13.9 s of simulation together, line and branch
coverage stayed at 100%, and sign-off's draw of mutants was caught 30 of
30 and 20 of 20. The two hand-drawn survivors of the AXI4-Lite block stay
(*Design review*, row 46).

The AXI4-Lite block's survivors
-------------------------------

Run ``eco_block_survivors`` took up both survivors on the patched RTL,
after release 1.2's commit.

The ``level_count`` run gives every lane 266,240 empty barriers, made as
they are offered, so that ``LEVEL_COUNT`` passes 2^18 in one operation.
It needs 2,130,024 cycles, about 10 s in the simulator, and stands
outside sign-off's list of runs::

   level count on the patched RTL: PASS, bench pass wanted, BENCH PASS, LEVEL_COUNT 266240 of 266240, 2130024 cycles, 11 s wall, exit 0
   level count on the mutant: PASS, bench fail on LEVEL_COUNT wanted, BENCH FAIL, LEVEL_COUNT 4096 of 266240, 2130024 cycles, 10 s wall, exit 0

The twelve listed runs gave the same output before and after, and
sign-off's ``lock``, ``design``, ``bench`` and ``coverage`` checks passed
on the new patch (coverage 100%).

For ``core_ack_q``, the equivalence checker could not compare the mutant
with the tile (``tools/formal_excerpts.log``), so the invariant behind
the redundancy was put to SymbiYosys (*Norham-TRSV protocol models*,
Acknowledge and busy). With ``axi_rst_n`` held high it is proved by
k-induction. With every input that the ports allow it fails, and the
counterexample is a fault of the block (*Design review*, row 47). The
``axi_reset_start`` run shows it at the ports, and the release 1.1 RTL
gives the same 20 failures::

   AXI reset at a start on the patched RTL: FAIL, BENCH FAIL, 1527 checks passed, 20 failed, 10 trials, 10 taken, 0 dropped
     FAIL axi reset start 4 (reset at W+0, phase 0): START at W+3 answered 00, expected SLVERR, start at W taken
     FAIL axi reset start 5 (reset at W+0, phase 1): STATUS 00000002 read at W+3, expected BUSY=1 DONE=0, start at W taken

The ``core_ack_q`` mutant gives the same output as the RTL in every run,
this one included. On a scratch copy with the proposed fix, the run
passes (1,547 checks) and both proofs hold under every input:

=====================  =============================  =============================
Proof                  Patched RTL                    Copy with the fix
=====================  =============================  =============================
``held``               successful proof, 10 s         successful proof, 8 s
``ports``              ``DONE (FAIL, rc=2)``, 8 s     ``DONE (PASS, rc=0)``, 8 s
``promise``            ``DONE (FAIL, rc=2)``, 58 s    ``DONE (PASS, rc=0)``, 20 s
=====================  =============================  =============================

The fix is not made. Release 1.2 must behave exactly as release 1.1 with
``ERR_IRQ_EN`` at 0, which the ECO's second equivalence proof holds, and
the fix changes that behaviour, so it needs a release of its own.
