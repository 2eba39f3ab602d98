Norham-TRSV release notes
=========================

Every release of Norham-TRSV is a commit of main from which ``make
signoff`` builds the lane and the tile from a clean checkout and signs
both off. Each figure below names the run that measured it, and the
record of every run is kept in ``runs/``. The current release's targets
table is in the README.

Release 1.4.1
-------------

Release 1.4.1 brings the top back within two of release 1.1's targets
that release 1.4 missed (*Design review*, row 59): at most 3,000 hold
buffers in the top, and the top's power on SpMV at least 15% under
release 1.0.1's 27.103 mW. Release 1.4 put 3,071 hold buffers in the top
and drew 23.11 mW, 14.7% under. Software, the register map, the ports,
every latency of the interface and the throughput are those of release
1.4.

Two changes make up the release (run record *Release 1.4.1: the top's
hold buffers and SpMV power*):

* Each of the six backlog slots of the crossbar's eight input queues is
  clocked only in the cycle that writes it, through its own clock gate,
  whose test enable is ``scan_en``. The 768 backlog registers took an
  entry only in a cycle that wrote their slot but were clocked in every
  cycle, and drew 0.83 mW. The top has 97 clock gates, 48 of them new.
* The tile's ECO stage pads each end that misses hold to a margin of
  10 ps on the flow's extraction and no further, and leaves the ends that
  meet it as they are. The margin is 10 ps because sign-off reads an
  input port's path up to 5.4 ps worse than the router at the fast
  corner. The repairs before routing keep their aim past their margin,
  since they alone pad the paths between ``clk_axi`` and ``clk``, which
  the router reads up to 33 ps more optimistic than sign-off.

The lane is release 1.4's, built again from the same inputs, and the
tile is a new layout from ``rtl/``.

Sign-off
~~~~~~~~

Release 1.4.1 is signed off at commit ``62cec43`` (run
``release_1_4_1``, ``make signoff`` once from a clean checkout, alone):
``SIGNOFF PASS trsv_lane`` (29 passed, record 20 of 20) and ``SIGNOFF
PASS trsv_tile`` (30 passed, record 23 of 23) under the release bars, and
all 15 steps passed in 107 minutes, ``make targets`` with 22 of 22 met.
The top holds 1,798 hold buffers against at most 3,000, and draws
22.37 mW on SpMV (clock 3.78 mW), 17.5% under release 1.0.1's 27.103 mW,
and 16.18 mW on the solve. The tile's setup is +41.4 ps and its hold
+4.8 ps; flat timing passes with every lane port bit within its budget.
The top synthesizes to 27,261 cells and places 41,797, against release
1.4's 28,307 and 43,902. ``tb/pending`` is empty and ``signoff lock``
passes.

Release 1.4
-----------

Release 1.4 mends the solve throughput with evenly spread columns
(*Design review*, row 58). Release 1.3 met its solve goals only on
workloads whose 64-row levels held consecutive rows, four a bank in
every lane, each row gathering from a fixed rotation of lanes. With every
column drawn uniformly at random and a level's rows anywhere in the
lanes it gave 3.64 to 3.67 nonzeros a cycle at six a row (run
``throughput_1_4``). Two things held it back: a row's x write held one
of only four write-queue entries of its bank from its closing term's
issue, so a fifth closing row on one bank waited for the bank's first x
to be written, and each bank's arbiter granted on its own, so a lane that
won two banks kept one while the other bank stayed idle, though another
lane asked for it.

In release 1.4 the x store's write queue holds eight entries a bank, one
for each closing term that the result buffer lets be under way, and the
crossbar grants in two steps: each bank first grants one of the oldest
requests that ask for it, and a bank that no oldest request asks for then
grants one of the second-oldest requests of the lanes still without a
grant. Every latency of the interface is as before: the gather round trip
of 9 cycles, the single SpMV nonzero in 28 or 30 cycles, the level release
in exactly 8 and the two-level second result. Software, the register map
and the ports are those of release 1.3.

The ``solve`` and ``solve6`` cases are drawn again, with a level's eight
rows in each lane at random and every column uniformly over the x of the
levels before it, and the tile's locked limits now hold the goal at six
a row too. The ``budgets`` run gained sixteen-row bursts into each bank
of each lane, which a queue of eight entries needs to show its
reservation and its write wait. Flat timing no longer derates the SRAMs'
hold checks, and its report gives the worst hold at an SRAM input.

The tile is laid out again from ``rtl/``, into which releases 1.2 and
1.3's patches are folded, so the lane is hardened once more and the top
is a new layout. The tile's ECO stage now also splits the long wires that
lane outputs drive, because the router's timer adds no wire degradation
to a lane output's slew where sign-off's does.

Sign-off
~~~~~~~~

Release 1.4 is commit ``77c69bf``. ``make signoff`` ran once from a clean
checkout of that commit, in a build folder of its own, alone on the
machine and uninterrupted (run ``release_1_4``). It built the lane and
the tile and signed both off under the release bars with the record
compared: ``SIGNOFF PASS trsv_lane: 29 passed`` (record 20 of 20) and
``SIGNOFF PASS trsv_tile: 30 passed`` (record 23 of 23), with the tile's
setup +61.3 ps and hold +10.5 ps and the lane's +94.1 and +4.4 ps. The
``level_count`` and AXI reset runs, the start handshake proofs, flat
timing (+61 and +10 ps, with the worst hold at an SRAM input +21 ps),
scan shift, four-state, lane port, solve power and hand-off steps passed.
``make targets`` failed on two of release 1.1's targets of the top: 3,071
hold buffers against at most 3,000, and the top's SpMV power 14.7% under
release 1.0.1's against at least 15% (23.11 mW, where release 1.3 drew
22.69 mW at 6.696 nonzeros a cycle against 7.258). The 15 steps took 98
minutes. Release 1.4 is therefore not signed off: the requirements sign
a design off only when every step of that run passes. Release 1.4.1
meets both targets.

Release 1.3 (commit ``b18e354``) and the earlier releases still build
from their own commits.

Throughput
~~~~~~~~~~

=====================  ================  ================  ================
Workload               Release 1.3       Release 1.4       Run
=====================  ================  ================  ================
``solve``, 8 a row     4.099             4.689             ``release_1_4``
``solve6``, 6 a row    3.658             4.215             ``release_1_4``
8 a row, four seeds    4.08 to 4.10      4.66 to 4.69      ``throughput_1_4``
6 a row, four seeds    3.64 to 3.67      4.19 to 4.22      ``throughput_1_4``
5 a row, four seeds    3.35 to 3.38      3.87 to 3.92      ``throughput_1_4``
4 a row, four seeds    2.99 to 3.03      3.47 to 3.51      ``throughput_1_4``
``spmv``, 16 a row     6.696             7.258             ``release_1_4``
=====================  ================  ================  ================

Release 1.3's figures on the regenerated cases come from the simulator on
its RTL (runs ``cases_1_4`` and ``throughput_1_4``), and its SpMV figure
from run ``release_1_3``.

Release 1.3
-----------

Release 1.3 removes the AXI reset fault of releases 1.0 to 1.2 (*Design
review*, row 47). Before it, an AXI reset of one cycle sampled at the edge
that takes a ``START`` write cleared the AXI4-Lite block's request before
the block saw the core's acknowledgement, while the core still ran the
start. ``BUSY`` then read 0 and ``DONE`` 1 while the operation ran, and a
second ``START`` was answered OKAY and taken while the core was busy. In
release 1.3 the AXI reset keeps a request that the core has not yet
acknowledged, until the acknowledgement or a core reset clears it. From
the end of the reset ``BUSY`` reads 1 and ``DONE`` 0 while that start
runs, and a second ``START`` is answered SLVERR and sets
``ERROR.START_REFUSED`` (*Norham-TRSV interface*, Registers, AXI reset and
a start). Software, the register map and the ports are those of release
1.2, and the chip no longer needs to keep ``START`` writes away from the
AXI reset.

The change is one line of the AXI4-Lite block's reset branch, with no new
register, made as a base-layer ECO on release 1.2's routed tile
(*Norham-TRSV AXI reset ECO*). Release 1.1's RTL, testbench, constraints
and flow, and release 1.2's patches and ECO configuration, are not
edited. ``eco/1_2/`` and ``eco/1_3/`` hold the two ECOs' patches, and one
ECO stage builds both from its start database and its patches. The ECO
adds an inverter, an AO31 and a hold buffer, reroutes 7 nets and removes,
moves and resizes no cell. The lanes, the clock tree, the ports and the
pins are those of release 1.2, and sign-off's frozen check lists no
exception. The fix, its interface text and the ECO plan were reviewed
before the ECO was built, and the findings are *Design review*, rows 47
to 57.

Sign-off
~~~~~~~~

Release 1.3 is commit ``b18e354``. ``make signoff`` ran once from a clean
checkout of that commit, in a build folder of its own, alone on the
machine and uninterrupted (run ``release_1_3``). It built release 1.1's
lane and tile, release 1.2's ECO and release 1.3's ECO, each layout byte
for byte as before, and signed off the lane and release 1.3's ECO tile
under the release bars with the record compared: ``SIGNOFF PASS
trsv_lane: 29 passed`` (record 20 of 20) and ``SIGNOFF PASS
trsv_tile_eco2: 31 passed`` (record 28 of 28), with setup +54.9 ps and
hold +6.9 ps as in release 1.2. The ECO's equivalence proofs, the
``level_count`` and AXI reset runs, the start handshake proofs, flat
timing (+51.9 and +4.9 ps), scan shift, four-state, lane port, targets
(22 met), solve power and hand-off steps passed on the ECO tile, and so
did the regression of release 1.2's testbench. All 19 steps took 228
minutes, within the 300 that the release allows. ``signoff/pending`` is
empty and ``signoff lock`` passes.

Releases 1.1 (commit ``6693f1d``) and 1.2 (commit ``ce5de82``) still
build from their own commits.

Checks of the fix
~~~~~~~~~~~~~~~~~

* ``make eco-axi-reset-start`` runs 56 AXI reset cases, pulses of one and
  of several cycles at each offset around a ``START``, an AXI reset over a
  core reset, a ``START`` refused while busy, ``ERR_IRQ_EN`` set and
  clear, and an access in the first cycle after each reset. All pass on
  release 1.3's patched RTL, and release 1.2's RTL fails the four cases
  whose ``START`` is taken at the first edge of the reset. The cases also
  run at gate level in sign-off's ``+test=axi_reset``.
* ``make -C formal ack-busy-ports`` proves at every ``clk`` edge, under
  every input and every AXI reset, that the core never acknowledges a
  start without its busy flag. It fails on release 1.2. The proof makes
  the ``core_ack_q`` term of ``BUSY`` redundant, so the mutant of row 46
  that drops it equals the RTL in every state reached after a core reset.
* ``make eco-equivalence`` proves the ECO netlist equal to the patched
  RTL, and equal to release 1.2's ECO tile with the AXI block's reset
  register held inactive, which stands for ``axi_rst_n`` high (*Design
  review*, row 48).
* Release 1.2's testbench, as patched at commit ``ce5de82``, runs
  unchanged on release 1.3: its 12 runs on the patched RTL and 9 at gate
  level on the ECO netlist, and every run passes, so there is no
  difference to list. ``spmv``, ``ordering`` and ``budgets``, which took
  60, 38 and 158 minutes at gate level in run ``release_1_2_regression``,
  run on the patched RTL only, where the equivalence proof stands for the
  netlist. ``solve`` stays at gate level though it takes more than 20
  minutes there (1,241 s in run ``release_1_3``).
* CI runs release 1.3's testbench, the AXI reset cases, both sets of start
  handshake proofs and the proof of the ECO's synthesized netlist. Its
  steps run in three groups side by side since commit ``be223a9``, on a
  clean clone of which ``.ci/run`` with an empty ``HOME`` passed 13 of 13
  steps in 766 s. On ``50f35d9``, with two groups, it had taken 1,184 s.

Release 1.2
-----------

Release 1.2 adds an interrupt on error. ``CTRL`` bit 2 (``ERR_IRQ_EN``)
lets any bit of ``ERROR`` raise ``irq``, so that you can stop feeding the
streams at the first malformed beat (*Norham-TRSV interface*, Interrupt).
With the bit at 0 the tile behaves as release 1.1. Software written for
release 1.1 must write 0 to that bit.

The change is a functional ECO on release 1.1's routed tile
(*Norham-TRSV error interrupt ECO*). The RTL, testbench, test cases,
constraints and layout scripts of release 1.1 are not edited, and ``make``
still builds release 1.1's tile. The RTL and testbench changes are kept as
patches (in ``eco/1_2/`` since release 1.3 began), which ``make`` applies
to copies. The ECO stage synthesizes the patched RTL, copies the changed
registers' cones into the routed database and removes the gates that they
replace. It then places and routes the new cells with every other cell
locked, repairs hold on the new paths and writes the layout. By
sign-off's frozen check the ECO adds 25 cells (two scan flops, 17 gates
and six hold buffers), removes seven and reroutes 84 nets. No start cell
moved, and the lanes, the clock tree, the ports and the pins are those of
release 1.1, apart from the two new ``clk_axi`` sinks. The change was
reviewed before it was built, and the findings are given in *Design
review*, rows 30 to 43.

Sign-off
~~~~~~~~

Release 1.2 is commit ``ce5de82``. ``make signoff`` ran once, in a build
folder of its own, from a clean checkout of that commit (run
``release_1_2``). Other jobs shared the machine during the run, as its
record lists, and nothing interrupted it until its last step. It built
release 1.1's lane and tile, whose DEFs came out byte for byte as in runs
``record_1_1`` and ``release_1_1``, made the ECO on that tile, and signed
off the lane and the ECO tile with the record compared. They gave
``SIGNOFF PASS trsv_lane: 29 passed`` (record 20 of 20) and ``SIGNOFF
PASS trsv_tile_eco: 31 passed`` (record 28 of 28), with setup +54.9 ps
and hold +6.9 ps as in release 1.1. The ECO's equivalence proofs, flat
timing, scan shift, four-state, lane port, targets, solve power and
hand-off steps passed on the ECO tile, and the hand-off's 41 files take
the tile from the ECO.

The last step, ``make eco-regression`` (release 1.1's testbench on the ECO
netlist), was stopped by hand with ``budgets`` unfinished. It ran again
on the same build in the next session (run ``release_1_2_regression``)
and gave ``ECO REGRESSION PASS: 11 runs as expected`` in 158 minutes, with
``regs`` failing on exactly the two listed ``CTRL`` messages. ``signoff
run --release`` on that build gave ``SIGNOFF PASS trsv_lane: 29 passed``
and, in the second session, ``SIGNOFF PASS trsv_tile_eco: 31 passed``
with record 28 of 28 (run ``release_1_2_tile_release``).
``signoff/pending`` is empty and ``signoff lock`` passes. Release 1.1
(commit ``6693f1d``) is the ECO's start, and it still builds from its own
commit.

The flat hold of the ECO tile (+4.9 ps) is 1.3 ps below release 1.1's
tile on the same build (+6.2 ps, run ``flat_1_1_on_release_1_2``). The
cause is given under Known weaknesses.

Known fault
~~~~~~~~~~~

Release 1.2 has one known fault, which release 1.0 already had (*Design
review*, row 47). An AXI reset of one cycle, sampled at the edge that
takes a ``START`` write, lets ``BUSY`` read 0 and ``DONE`` 1 while the
core runs that start, and a second ``START`` is then accepted while the
core is busy. With release 1.2, avoid a ``START`` write while
``axi_rst_n`` may fall, as release 1.2's *Norham-TRSV integration notes*
(commit ``ce5de82``), Resets, ask. The fix was not made in release 1.2,
because release 1.2 must behave exactly as release 1.1 with
``ERR_IRQ_EN`` at 0. Release 1.3 makes it.

After the release
~~~~~~~~~~~~~~~~~

Later commits add the patched testbench's edge checks of the interrupt
(*Design review*, rows 30 to 46). Those checks found two figures of the
interface that were wrong, and the commits correct them. ``irq`` falls at
the fifth edge after a start where bit 7 alone was set, and a start in a
core reset is dropped up to P6 or P5. The testbench at those commits
passed sign-off's bench, coverage, gate-level and mutants checks on a
build of the ECO tile in the working tree (run ``eco_bench_edges``), but
it is not the testbench of release 1.2's sign-off run.

Further commits add two runs that stand outside sign-off's list.
``level_count`` reaches bit 18 of ``LEVEL_COUNT`` in 2.1 million cycles
(``make eco-level-count``, in CI). ``axi_reset_start`` shows the fault
above and fails (``make eco-axi-reset-start``). They also add the proofs
of the start handshake (``make -C formal ack-busy-held``, in CI), which
found the fault. CI (``.ci/run`` with an empty ``HOME``, on a clean clone
of commit ``b80522c``) passed its 11 steps in 23 minutes of steps.

Release 1.1
-----------

Release 1.1 recovers cells and power in the top. The lane, its views, its
port budget, the RTL and the testbench are those of release 1.0.1.

* The spine's clock is an H-tree. A root and a repeater bring the clock
  to the middle of the four columns, and two arms of equal length and
  four equal legs take it to a tap at each column (*Norham-TRSV
  floorplan*, Clocks). The taps lie 7.2 ps apart at the slow corner
  (204.1 ps in release 1.0.1), and the top's registers 39.3 ps (226.1
  ps). A chain of buffers brings ``clk_axi``'s registers to ``clk``'s.
  The plan was reviewed before it was built, and the findings are given
  in *Design review*, rows 20 to 29, and in the run record *Tile: H-tree
  clock of release 1.1*.
* The router's buffering for crosstalk, which no limit asks for and which
  put 18,453 buffers on the spine's nets at global route, is off. Hold is
  repaired before routing only where it is missed, and on the routed
  layout to 4 ps with the kit's delay cells. The top therefore takes
  2,800 hold buffers instead of 11,164 (run record *Tile: repair and hold
  buffers of the top*).
* ``make targets`` holds the release's targets for the top, and the
  flow's clock check reports the taps, the spread and ``clk_axi``'s
  offset. ``make tile-repair-classes``, ``tile-hold-buffers``,
  ``tile-hold-classes`` and ``tile-clock-measure`` give the analyses that
  decided the flow's settings.

Sign-off
~~~~~~~~

Release 1.1 is commit ``6693f1d``. ``make signoff`` ran once, alone and
uninterrupted, from a clean checkout of that commit (run
``release_1_1``). All twelve steps passed in 96 minutes on eight threads,
43 of them in the tile's sign-off. The machine's memory in use peaked at
26.8 GB during the tile's sign-off (17.1 GB during the lane's). Started
beside other whole runs on a 47 GB machine, the tile's sign-off was once
ended by the out-of-memory killer, which is why ``make signoff`` must run
alone.

The whole sign-off runs, with the record compared, gave ``SIGNOFF PASS
trsv_lane: 29 passed`` (record 20 of 20) and ``SIGNOFF PASS trsv_tile: 30
passed`` (record 23 of 23). The project's flat timing, scan shift,
four-state, lane port, targets, solve power and hand-off steps passed.
The record of run ``release_1_1`` holds the log. ``runs/signoff.csv``
holds the tile's new figures, which ``make record`` wrote on the same
layout (run ``record_1_1``). The lane's rows did not change.
``signoff/pending`` is empty, ``signoff lock`` passes, and CI (``.ci/run``
with an empty ``HOME``, on a clean clone of commit ``6693f1d``) passed its
7 steps. The commits that followed on main, up to the start of release
1.2, added records and documents only.

Targets of the top
~~~~~~~~~~~~~~~~~~

Every figure of release 1.1 in the two tables below comes from run
``release_1_1`` of commit ``6693f1d``, from the whole sign-off runs of
both levels within it, flat timing and the project's own checks. Run
``record_1_1`` gave the same layout and figures. Release 1.0.1's figures
were measured the same way on its own routed tile (runs
``tile_clock_before`` and ``release_1_0_1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Target
     - Release 1.1
     - Status
   * - top ``clk`` registers, earliest to latest latency, SS, routed
     - 226.1 ps (348.7 to 574.8 ps)
     - at most 60 ps
     - 39.3 ps (538.1 to 577.5 ps)
     - met
   * - the four column taps against each other, SS and FF
     - 204.1 and 156.6 ps, not balanced
     - within 20 ps
     - 7.2 and 6.1 ps
     - met
   * - hold buffers in the top (``scripts/cell_count.py``)
     - 11,164
     - at most 3,000
     - 2,800
     - met
   * - top placed cells, every kind counted
     - 68,903
     - at most 45,000
     - 42,934
     - met
   * - top's own power on SpMV, TT, sign-off's power check
     - 27.10 mW, 3.72 mW of it in the clock tree
     - at least 15% lower
     - 22.69 mW, 3.68 mW in the clock tree, 16.3% lower
     - met

The issue that set these targets gave 168.5 ps for the first figure, from
an earlier run that *Norham-TRSV floorplan* quoted in release 1.0.1.
Release 1.0.1's own layout, measured by the same clock check as release
1.1's, spreads over 226.1 ps. ``make targets`` holds all five and fails
four of them on release 1.0.1's build.

Targets of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Measured in run ``release_1_1``
     - Status
   * - core clock 850 MHz (1.176 ns), setup at SS with 35 ps uncertainty
     - lane +115 ps, tile +55 ps, flat +52 ps worst setup slack
     - met
   * - hold at SS and FF with 8 ps uncertainty
     - lane +9.5 ps, tile +6.9 ps, flat +6 ps worst hold slack
     - met
   * - AXI4-Lite 425 MHz divided from the core, scan shift 100 MHz
     - timed in every mode and corner by sign-off, 36 of 36 slack items
       at each level
     - met
   * - port registers within 58.8 ps of the mean clock arrival
     - tile 25.1 ps, lane 10.1 ps (SS)
     - met
   * - every lane port within its budget, no flat violation
     - every port bit of the eight lanes within its budget in both modes
       and corners, worst ``gs_data`` 0.511 ns against 0.745 ns
     - met
   * - SpMV at least 6 nonzeros a cycle (0.75 a lane)
     - 6.696 (tile bench)
     - met
   * - solve at least 4 nonzeros a cycle at 64-row levels, also at six a
       row
     - 4.425 at eight a row, 4.034 at six a row (0.504 a lane)
     - met
   * - gather round trip at most 11 cycles, level release exactly 8
     - 9 and 8, by the exact port figures in the testbench's RTL and
       gate-level runs, and at every lane's ports on every level by the
       lane port check on the RTL and both netlists
     - met
   * - the testbench catches the drawn mutants (26 of 30, 14 of 20 in
       control)
     - lane 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, no
       survivor
     - met
   * - static IR drop at most 2.5% a rail (lane 1.0%, top 1.5%)
     - lane 0.57%, top 0.84%, 1.41% in all
     - met
   * - SLVT at most 32% of cells at each level
     - lane 0.67%, tile top 12.7%
     - met
   * - lane about twice as wide as deep, 53% starting utilization
     - 197.856 x 88.560 um (2.23), 53.6%
     - met
   * - channels between lanes at most 12 um, tile ports at the west end
     - 10.368 um, every signal pin on the west edge
     - met
   * - about 223,000 cells and 32 SRAMs
     - 8 x 28,737 lane cells and 42,934 top cells, 272,830 in all (taps
       and fill aside), and 32 SRAMs, where synthesis gave 206,925
     - over the plan by the buffers of layout (*Norham-TRSV
       specification*, Lane count)
   * - power, SpMV and solve, typical corner
     - tile 322.8 mW on SpMV, 37.5 mW a lane (25.8 mW SRAMs), top 22.7 mW,
       and on the solve lane 34.8 mW, top 16.3 mW
     - estimate (SRAM figures assumed)
   * - sign-off at both levels
     - ``SIGNOFF PASS`` at both levels, record compared, in one ``make
       signoff``
     - signed off

Releases 1.0.1 and 1.0
----------------------

Release 1.0.1 is commit ``60ab5e0``, and it still builds from that commit
with ``make signoff`` (run record *Release 1.0.1*). Release 1.0 is commit
``69b819a`` (run record *Release 1.0*).

The RTL was frozen at commit ``f482ad6`` ("Arm the RTL assertions only
after eight cycles of reset"). One change followed, for the failing goal
``solve6_nnz_per_lane_cycle`` (0.489 a lane against 0.5). Commit
``14b2ef7`` shortens the tail of a solve level in the lane, as the run
record *Lane: the tail of a solve level* describes. The outlines of the
lane and the tile are derived in *Norham-TRSV specification*, Sizes.

Known weaknesses
----------------

The weaknesses below hold for release 1.4.1. ``tb/pending`` is empty:
no sign-off item and no target is open.

AXI reset and mutants
~~~~~~~~~~~~~~~~~~~~~

* A master that is reset with the block may lose the response of a
  ``START`` taken at the reset's first edge, and an operation that ends
  inside the reset leaves ``BUSY`` and ``DONE`` both at 0. Software reads
  ``CYCLE_COUNT`` and ``LEVEL_COUNT`` to tell whether the start ran
  (*Design review*, row 54).
* Two mutants of the AXI4-Lite block, drawn by hand, survive the
  testbench's listed runs (*Design review*, row 46). Bit 18 of
  ``LEVEL_COUNT`` needs about 2.1 million cycles, so the ``level_count``
  run that catches it stands outside sign-off's list, in CI and ``make
  signoff``. The ``core_ack_q`` term of ``BUSY`` is redundant by the
  proof of ``make -C formal ack-busy-ports``, so no run can tell its
  mutant from the RTL.

Verification
~~~~~~~~~~~~

* The testbench in ``tb/`` is locked as release 1.1 delivered it, and
  release 1.4's testbench is that file with the patches of releases 1.2,
  1.3 and 1.4 applied under ``build/bench``. The lane port check's rules,
  monitor and bench are locked too, so the check runs release 1.1's bench
  on the RTL.
* The ``axi_reset_start`` and start handshake checks fail on release
  1.2's register block, which is made by taking release 1.3's patch back
  out of ``rtl/``, so the rest of that copy is release 1.4's RTL rather
  than release 1.2's.
* ``make throughput`` reads release 1.3's RTL from git's history, so it
  needs a clone with commit ``d0ab702`` and stands outside CI and ``make
  signoff``.
* The proof of the start handshake runs on lane models. Their barrier
  rule is proved on the lane RTL with the accumulator, finisher, x store
  and gated registers cut to free values, and the proof needs about 45
  helper assertions (*Norham-TRSV protocol models*, Acknowledge and
  busy).
* The testbench cannot watch the lane ports, because the sign-off command
  fails a bench that names anything inside the design. The release gap
  and the round trip are asserted there by the lane port check, which
  runs outside sign-off. The testbench's bound on a lane behind a busy
  bank, 16 cycles behind its control lane, is a margin of its own rather
  than a figure of the specification.
* In four-state simulation of the netlists, ``scan_out`` is unknown until
  the last flop of its chain is first written, because scan flops have no
  reset. The testbench's reset check, which includes ``scan_out``, then
  fails at gate level in the lane port check, which therefore requires
  only a verdict of the testbench there. Sign-off's gate-level runs start
  from known random states and pass. The interface states the exception.
* The scan bench shifts every chain and checks a capture step's timing,
  but compares no captured values.
* The DRC deck runs on a sample of 10 um windows, and the SRAMs are black
  boxes in DRC and LVS.

Performance
~~~~~~~~~~~

* A first term whose b read meets a closing term's 1/d read on the same
  bank of the b/1/d store still waits a cycle: 22 cycles over the eight
  lanes in ``solve6`` and 14 in ``solve`` (run ``throughput_1_4``).
* Four and five nonzeros a row give 3.47 to 3.51 and 3.87 to 3.92
  nonzeros a cycle, below 4, as the specification's bound of six a row
  expects (run ``throughput_1_4``).

Layout and timing
~~~~~~~~~~~~~~~~~

* No step analyses crosstalk. The router's buffering for it is off, and
  sign-off has no such check, so the spine's long parallel buses carry
  whatever coupling their routes give.
* Placement added about 11,300 repeaters in release 1.1, most of them on the outer
  lanes' 330 um gather legs and the far lanes' result streams, and the
  spine's east third holds repeaters almost alone. Moving the far lanes'
  stations east was not tried, and estimating wires on M4 did not pay
  (run record *Tile: repair and hold buffers of the top*).
* Sign-off's extraction makes the H-tree's trunk about 25 ps slower than
  the flow's. The ``clk_axi`` chain follows the flow, so in sign-off's
  figures ``clk_axi``'s registers come 12 ps after ``clk``'s at the slow
  corner and 45 ps before them at the fast one (run ``release_1_4_1``).
  The router reads hold between ``clk_axi`` and ``clk`` up to 33 ps more
  optimistic than sign-off, and input ports' hold paths 5.4 ps more, since
  sign-off gives those paths no credit for the clock path that the
  reference register shares. The ECO stage pads hold to 10 ps on the
  flow's extraction and no further, and the paths between the clocks
  keep their hold only through the padding that the repairs before
  routing give past their margin. Sign-off's worst hold is 4.8 ps at the
  tile, on the input port ``nz_data[514]``, and 4.4 ps at the lane, on
  ``gr_data[26]`` (run ``release_1_4_1``).
* The router's timer takes a lane output's slew at its loads from the
  lane view's table at the net's capacitance and adds nothing for the
  wire's resistance, where sign-off's timer does. The tile's ECO stage
  splits every lane output net over 150 ps of resistance times
  capacitance (22 nets), and other drivers rely on the layout stages'
  repair. Sign-off's electrical check passes, and nothing holds the gap
  between the two timers elsewhere.
* The trunk's rule of twice the width is assigned but not drawn, because
  the router tapers the trunk's M6 wires to the default width.
* The tile's layout stages time the lanes by their budget view, which
  takes the lane's mean clock arrival from the flow's own extraction, up
  to 14 ps from sign-off's. The view keeps 10 ps in hand on every maximum
  and none on the minimums.

Hand-off
~~~~~~~~

* The tile's Liberty views carry the timer's figures, which on some
  AXI4-Lite inputs are up to 15 ps (hold) and 8 ps (setup) more
  pessimistic than OpenROAD on the same routed tile. Their
  clock-to-output arcs leave out the 5% derates, and they must be timed
  with propagated clocks (*Norham-TRSV integration notes*, Hand-off
  views).
* The resolved constraints name registers whose names hold brackets and
  ``$``. They were read by OpenROAD only.
* The SRAMs have a typical view alone, and their power is their Liberty
  figure plus the specification's assumed 3 mW and 5 mW. The bump sites
  are those assumed in *Norham-TRSV integration notes*.
* The per-port table of the hand-off names the lane instance of each
  port's worst maximum only.
