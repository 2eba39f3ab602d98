Norham-TRSV specification
=========================

Norham-TRSV is one tile of an iterative-solver accelerator. It runs the
sparse lower-triangular solve of each iteration's preconditioner and the
sparse matrix-vector product (SpMV) in FP64, in ASAP7 at 850 MHz. The tile
holds ``LANES`` lanes and a top that joins them. Each lane owns 512 rows,
and the tile serves 512 x ``LANES`` unknowns, which is 4,096 with the
planned eight lanes. The lane (``trsv_lane``) is hardened once and placed
in two rows of four on either side of a central spine, which holds the top
(``trsv_tile``).

You will find the ports, stream formats, registers, numerics and reset
behaviour in *Norham-TRSV interface*. They are not repeated here.

Lane count
----------

Eight lanes are planned, and six or seven are accepted after trial
synthesis. With fewer lanes the throughput targets scale with
``LANES``/8, and the tile serves 512 x ``LANES`` unknowns. A column of
512 x ``LANES`` or more then names no lane and is flagged as
``BAD_COLUMN``.

``LANES`` is set once, from the first synthesis of the lane and the top
at the slow corner. The tile keeps eight lanes if eight lanes and the
top together stay within 10% of the planned 223,000 cells, that is at most
245,000 cells. Otherwise it takes seven lanes, or six, whichever is the
larger that fits. A lane that misses the clock is fixed inside the lane,
because fewer lanes do not make it faster. With the top at 15,000 cells,
the largest lane that fits is about 28,700 cells for eight lanes, 32,800
for seven and 38,300 for six.

The targets are in nonzeros a cycle.

============================  =====  ==============  =========  ========  ===========  ============
Case                          LANES  Lane cells      Top cells  Unknowns  SpMV target  Solve target
============================  =====  ==============  =========  ========  ===========  ============
planned                       8      26,000          15,000     4,096     6.0          4.0
seven lanes                   7      at most 32,800  15,000     3,584     5.25         3.5
six lanes                     6      at most 38,300  15,000     3,072     4.5          3.0
measured at first synthesis   8      21,843          27,247     4,096     6.0          4.0
============================  =====  ==============  =========  ========  ===========  ============

The first synthesis at the slow corner gave 21,843 cells for the lane and
27,247 for the top, 201,991 for the tile, so the tile keeps eight lanes.
The lane came out smaller than planned and the top larger, because the
24 stream stations and the crossbar's eight queues hold about 7,700
registers. The figures come from the runs ``lane_place_first`` and
``tile_place_default_repair`` in ``runs/``.

The lane decision counts synthesized cells. Layout adds buffers for
timing, slew, hold and the clock trees, so the placed size is larger. You
should plan the tile's area and power on the placed size below, from the
release run ``release_1_4_1`` (run record *Release 1.4.1*), without
fill, decap and tap cells. Release 1.4 placed 43,902 top cells, release
1.1 28,737 lane cells and 42,934 top cells, and release 1.0.1 68,903 top
cells.

==========  ===============  ============  =======================
Level       Synthesized      Placed        Placed, tile total
==========  ===============  ============  =======================
lane        23,267           31,226        249,808 (eight lanes)
top         27,261           41,797        41,797
tile        213,397                        291,605
==========  ===============  ============  =======================

Lane
----

Beats pass through the lane's five units in stream order, and the units
behind the gather unit keep that order.

Intake
   The intake (``trsv_intake``) takes one beat a cycle. It checks each
   beat against the malformed cases of the interface, keeps the table of
   open rows and gives each open row one of eight accumulator slots. It
   pairs ``LOAD_B`` with the ``LOAD_DINV`` that follows and writes both
   into one word of the b/1/d SRAM, because the 256x128 SRAM has no write
   mask. ``LOAD_X`` goes to the x store's write queue. Nonzeros,
   ``ROW_EMPTY`` and ``LEVEL_END`` go on to the gather unit with their
   slot and flags. A load behind an unreleased barrier waits in the
   intake, as do all beats before a start or after the last barrier of
   an operation.

Gather unit
   The gather unit (``trsv_gather``) sends one request a cycle at most,
   for x of the column, to lane (column mod ``LANES``), with bit 0 of
   (column div ``LANES``) as the bank and bits 8:1 as the word. It has 16
   tags and a 16-entry reorder buffer, so products leave in stream order
   whatever order the responses come back in. A response for the oldest
   entry is also passed straight on towards the multiplier, in the cycle
   in which it is written into the buffer. A beat that needs no
   gather (``ROW_EMPTY`` or a malformed nonzero) takes a reorder entry
   and leaves in its place. The unit sends only with a credit in hand. It
   starts with eight and regains one with each ``gq_credit`` pulse. At a
   ``LEVEL_END`` it stops until ``lv_release``. Sixteen tags cover the
   eight requests that a lane can have queued in the crossbar and the
   seven cycles from grant to the reorder buffer. The credits rather than
   the tags therefore limit a lane.

X store
   The x store (``trsv_xstore``) holds two 256x64 SRAMs, banked by local
   row bit 0. Each bank serves one granted remote read a cycle at the
   fixed latency of the gather round trip. Local writes (x from the
   finisher and ``LOAD_X``) wait in a queue of eight entries a bank and
   take their bank in a cycle in which the ``gs_`` input register holds no
   read for it. A row's x write holds its entry from the issue of the
   row's closing term, and the result buffer lets at most eight closing
   terms be under way, so the rows that a lane closes wait for an entry
   only behind queued ``LOAD_X`` writes, however they fall on the banks.
   An x from the finisher that finds its bank's queue empty and no read in the
   bank is written in the cycle in which it arrives.

Multiplier and accumulator
   The FP64 multiplier (``trsv_fmul``) has four stages, and so does the
   adder (``trsv_fadd``) of the accumulator (``trsv_accum``). The
   accumulator keeps one running sum for each of its eight slots. A row's
   sum starts at +0 in SpMV and at b in a solve, and each product is added
   or subtracted in stream order. A product enters the multiplier only if
   its slot's previous sum will have left the adder when the product
   reaches it, which is four cycles after the slot's previous product.
   With eight rows interleaved a slot's products come eight cycles apart.
   The adder then does not wait, and no single-cycle accumulate loop
   limits the clock.

Finisher
   The finisher (``trsv_finisher``) holds b and 1/d in two 256x128 SRAMs,
   banked by local row bit 0. In a solve it multiplies a closed row's sum
   by 1/d on the lane's multiplier. A closing sum that meets a product
   ready to issue is held in a one-entry register, and the product goes
   first. The held sum takes the multiplier in the next cycle without a
   product, or at once when the next closing sum leaves the adder, so
   results keep their closing order. The finisher then writes x to the x
   store and sends it to the result port. In SpMV the closed row's sum
   goes to the result port as y.

The SRAMs and clock gates are instantiated through their wrappers
(``trsv_sram_256x64``, ``trsv_sram_256x128``, ``trsv_clock_gate``).

Top
---

Stations
   A station (``trsv_station``) is a two-entry valid/ready buffer with a
   registered ready. The first stations of the nonzero streams sit at the
   spine's west end. More are placed along the spine wherever a wire needs
   a cycle, on the nonzero and result paths, the reset and the level
   release. No station is placed on a gather path.

Crossbar
   The gather crossbar (``trsv_xbar``) sits at the middle of the spine.
   Each lane has an eight-entry input queue, fed under eight credits. The
   targets are the 2 x ``LANES`` x-store banks. In each cycle the
   crossbar grants in two steps. Each bank first grants one of the oldest
   requests of the queues that ask for it, round robin over lanes. A bank
   that no oldest request asks for then grants one of the second-oldest
   requests of the lanes still without a grant, round robin again. Each
   lane so gets at most one grant, every grant is used, and a bank stays
   idle only when no lane that could take it asks for it. All lane-to-bank pairs
   have the same latency. A lane therefore receives at most one response
   a cycle, and the response side needs no arbiter. While a lane sets
   ``gs_write_wait`` for a bank, the crossbar leaves that bank ungranted
   at least one cycle in four. A local write then waits at most four
   cycles for its bank. A queue's two oldest entries sit in a window that
   the allocator reads, and the rest in a backlog of six slots. Each
   backlog slot has its own clock gate, open only in the cycle that
   writes the slot.

Level sequencer
   The level sequencer (``trsv_level_seq``), also at the middle of the
   spine, counts each lane's completed barriers. When all lanes have
   completed barrier k it releases barrier k to all lanes in the same
   cycle, with the same latency to each. When the released barrier had
   last = 1 it raises ``lv_finish`` with the release and ends the
   operation.

Merge
   The merge (``trsv_merge``) at the west end takes up to two lane results
   a cycle, round robin over lanes, and places them on the 160-bit result
   stream. It forms the global row from the lane index and the local row,
   since a lane does not know its index.

Register block
   The AXI4-Lite register block (``trsv_axi_regs``) runs on ``clk_axi`` at
   the west end. The core side of the start, status, error and counter
   paths runs on ``clk`` beside it. A start crosses as a request level,
   not a pulse, and stays set until the core takes it. The core then
   latches ``CTRL.MODE``, clears its error bits and counters and pulses
   ``cfg_start`` to the lanes.

Hazards
-------

The following rules keep the pipelines from deadlock and from using stale
state. Each has a test, listed in *Design review*.

Multiplier, adder and finisher
   The multiplier and the adder never stall. If the adder could wait for
   a full finisher while the finisher waited for the multiplier, and the
   multiplier for the adder, all three would stop. Each stage therefore
   reserves its downstream space before it issues. A product issues only
   when its row's sum will be ready, and a beat that closes its row
   (``NZ_LAST`` or ``ROW_EMPTY``) issues only with a finisher entry
   reserved. The finisher starts a multiply only with space reserved in
   the result buffer and, in a solve, in the x-store write queue. A full
   result path then holds products at the issue point, ahead of the
   multiplier.

Slot reuse
   The intake frees a slot when the row's closing beat passes. A new row
   can then take the slot while the old row's last product is still on
   its way. The new row's first product waits for the slot's previous sum
   to leave the adder, under the rule above, and starts from its seed.
   The row number and everything else the finisher needs travel with the
   closing sum and are not read back from the slot.

Barrier completion
   A lane raises ``lv_done`` for a barrier only when all beats ahead of
   it have taken effect, including x writes still in the write queue.
   ``lv_done`` is registered at the edge at which the last x write enters
   its SRAM. No gather and no load behind the barrier proceeds before
   ``lv_release``. A ``LEVEL_END`` with last = 1 (bit 92) marks the
   barrier that ends the operation. When all lanes have completed it, the
   sequencer raises ``lv_finish``, ``BUSY`` falls, ``DONE`` is set and
   the lanes hold all later beats until the next start.

Start request
   A start written on ``clk_axi`` is held as a request until the core
   takes it on ``clk``. A pulse could be lost if the core entered reset
   as it crossed, and ``BUSY`` would then stay set with nothing running.
   The held request is cleared together with ``BUSY`` when the register
   block sees the core reset. ``DONE`` is cleared and ``BUSY`` set in the
   cycle in which the register block takes the ``START`` write. A status
   read after the write response therefore shows the new operation.

Reset stretch
   The core reset reaches the lanes and the top's core logic through
   stations of equal depth and is stretched to at least eight cycles.
   All units then enter and leave reset in the same cycle, however short
   the pulse at the pin. A request sent before the reset therefore cannot
   reach a unit that has already left it.

Cycle budgets
-------------

The gather round trip takes 9 cycles for any pair of lanes, against the
limit of 11, and the level release takes exactly 8. The stage of each
cycle is tabled in *Norham-TRSV interface*, and the testbench asserts both
figures on each level and on each directed single request.

Each of the four legs between a lane port and the crossbar is one cycle
with no station. The farthest port lies about 385 um from the crossbar
(see Sizes), which a repeated M4 or M6 wire crosses in about 350 ps at the
slow corner. That leaves about 1,176 - 35 - 80 - 350 = 711 ps for the
drivers, the receiving register's input and margin. The two spare cycles
of the round trip cannot be spent on some paths only, because responses
to one lane would then collide. Nor can a station go on each of the four
legs, which would give 13 cycles. Any stage added later therefore goes on all paths alike and must
keep the total within 11.

The credit loop between a lane and its crossbar queue is four cycles.
Eight credits cover it twice, which keeps the queue deep enough for the
two-oldest window to find a free bank.

Throughput
----------

Throughput counts ``NZ`` and ``NZ_LAST`` beats from the first one taken to
the last result sent. Columns are spread evenly over the lanes: every
column drawn uniformly at random over the x of all lanes, and a level's
rows anywhere in the lanes.

SpMV is limited by the crossbar. An estimate of its matching under uniform
traffic gives 0.85 requests a lane a cycle at saturation, which is
0.85 x 8 = 6.8 nonzeros a cycle against the 6 required. The result stream
carries two results a cycle, one a row. With r nonzeros a row SpMV
cannot exceed 2r a cycle. It therefore needs more than three nonzeros a
row, and the SpMV workload has 16.

A solve level ends when its slowest lane does. A level of 64 rows with
eight nonzeros a row gives each lane 64 gathers. At 0.85 a cycle the
average lane takes its last grant after about 75 cycles, and the estimate
puts the slowest lane's last grant about 84 cycles into the level. About
30 cycles follow it: 7 to the reorder buffer, 4 in the multiplier, 4 in
the adder, 4 in the finisher's multiply, 3 to the SRAM write and 8 for the
release. The level then takes about 114 cycles for 512 nonzeros, which is
4.5 a cycle against the 4 required. The finisher's multiply takes one
multiplier slot a row, which leaves 8/9 = 0.89 of the multiplier for
products and does not limit the level.

With n nonzeros a row at 64 rows a level, the level takes about
10.5n + 30 cycles for 64n nonzeros. A solve reaches 4 a cycle only when
64n / (10.5n + 30) >= 4, that is n >= 5.45. The bound is therefore six or
more nonzeros a row at levels of 64 rows, and the testbench runs the solve
at six a row as well as eight.

The estimate holds only while no bank stays idle when a lane that could
take it waits, which the crossbar's two-step grant gives, and while a
closing row never waits for an x-store entry, which the eight entries a
bank give. The last two columns are measured on the RTL with the
testbench's solve workloads: 32 levels of 64 rows, each level taking
eight rows in each lane at random, and every column drawn uniformly over
the x of the levels before it. Eight and six a row are the ``solve`` and
``solve6`` cases (run ``record_1_4``), and five and four the lowest of
four seeds each (``make throughput``, run ``throughput_1_4``).

==============  ==============  ================  ==============  ================
Nonzeros a row  Level (cycles)  Nonzeros a cycle  Measured level  Measured a cycle
==============  ==============  ================  ==============  ================
8               114             4.5               109             4.69
6               93              4.1               91              4.22
5               83              3.9               83              3.87
4               72              3.6               74              3.47
==============  ==============  ================  ==============  ================

Even a crossbar that granted one request to each lane in each cycle
would take about 8n + 30 cycles a level. It would reach 4.1 nonzeros a
cycle at four a row and 3.6 at three.

Sizes
-----

The main sizes follow from the cell estimate, the SRAM macros and the
track pitches of the technology LEF (M4 and M5 48 nm, M6 and M7 64 nm,
rows 0.27 um).

===========================  =============================================  ==========
Figure                       Arithmetic                                     Result
===========================  =============================================  ==========
lane cell area               26,000 x 0.13 um2                              3,380 um2
lane SRAM area               2 x 16.72 x 42.0 + 2 x 16.72 x 84.0 um2        4,213 um2
lane outline area            (3,380 + 4,213) / 0.53                         14,330 um2
lane depth                   84 + 2 x 2 um of halo, rounded up to 330 rows  89.1 um
lane width                   14,330 / 89.1, aspect 1.8                      161 um
lane spine-edge pins         433 pins on 161 / 0.048 = 3,350 M5 tracks      13%
spine tracks                 1 / 0.048 + 1 / 0.064 on M4 and M6             36.5 a um
spine height                 2,000 wires / (36.5 x 0.58)                    95 um
die width                    4 x 161 + 3 channels of 10 um                  674 um
die height                   2 x 89 + 95                                    273 um
longest gather leg           674 / 2 along the spine + 95 / 2 across it     385 um
clock trunk to farthest tap  3 x (161 + 10) + 161 / 2                       590 um
west-end pin sites           95 / 0.096 + 95 / 0.128, every second track    1,730
===========================  =============================================  ==========

The 1,130 tile pins take 65% of the west-end pin sites.

The b/1/d banks stand at the lane's west and east ends at full depth with
their pins facing inward (west bank ``MY``, east bank ``R0``), and the x
store banks stand back to back at the middle of the south edge. The ports
sit on the north edge on M5, in the crossbar's bit order. The lower row of
lanes is placed ``R0`` and the upper row ``MX``, which keeps the east-west
order of the pins. All eight lanes then share one bit order and face
the spine.

The plan's die of 674 um implies channels of 10 um. At the 12 um limit the
die would be 680 um wide. The die has no margin outside the lanes and the
spine, and any core margin that the floorplan adds widens it.

The lane as built is 197.856 x 88.56 um, 37 um wider than this estimate,
because its 7,404 flops are counted as scan flops of 0.3645 um2 when the
outline is set. The tile is then 822.5 x 272.2 um with channels of
10.368 um, the clock trunk to the farthest tap is about 724 um, and the
longest gather leg stays at about 360 um. *Norham-TRSV lane floorplan*
and *Norham-TRSV floorplan* derive these figures.

Counting bus widths from the lane ports gives 197 wires a lane on the
stream, result, level, configuration, status, reset and scan paths and 235
on the gather paths. A cut at the west end then crosses about 1,580
wires, and a cut beside the crossbar, where four lanes' gather buses meet
the other four lanes' streams, about 1,730. Both are below the 2,000 for
which the spine is sized, which keeps track use at or below 58%. The
busiest cut is beside the crossbar, not at the west end as the plan
assumed. The top's estimated 15,000 to 19,000 placed cells take under 4%
of the spine's 64,000 um2, and the spine height is set by wires alone.

Clocks
------

``clk`` (1.176 ns) and ``clk_axi`` (2.352 ns) are each created on the
port of the same name with the rising edge at 0, and are timed together.
``clk_axi`` is ``clk`` divided by 2 outside the tile, with rising edges
aligned at the tile's pins. Each crossing between them is a single-cycle
path of ``clk`` and is registered on the receiving side.

The ``clk`` tree starts at the west end and runs as a trunk along the
spine on M6 with a non-default rule, with a tap at each lane column. The
top's crossbar and station registers are balanced against the lanes'
internal insertion delay, taken from the lane's timing view. A path
across the lane boundary then sees the same latency at both ends. Flat
timing across both levels confirms the skew at each such crossing.

The tile's port budgets count from the mean clock arrival at the tile's
own registers, not from the ``clk`` pin. At 1,176 ps with 35 ps of
uncertainty, the 590 ps output delay of ``nz_ready`` leaves 551 ps and
the 530 ps of the result stream leave 611 ps for clock-to-output, the
port buffer and the wire, counted from that mean. The port registers are
therefore balanced with the rest of the top's registers, within 5% of
the period (58.8 ps) of their mean arrival at every corner, and the
tile's insertion delay is stated in *Norham-TRSV integration notes* so
that the chip's clock tree can balance it. An early branch for the port
registers was tried first. It reached them at 323 ps at the slow corner,
over its 250 ps aim, and it put the port registers 72 ps from the mean,
over the 58.8 ps allowed, so it was taken out (``runs/tile_clock_tree.rst``).

The ``clk_axi`` tree is local to the west end and balanced against the
``clk`` registers that it meets.

Resets
------

``rst_n`` is registered at the west end, stretched so that the core stays
in reset for at least eight cycles after ``rst_n`` is sampled high, and
sent through reset stations of equal depth to the top's core logic and to
each lane. ``axi_rst_n`` is registered on ``clk_axi`` and resets the
register block alone. Each ready and valid at a port is gated by the
registered reset of its domain, and no transfer completes at an edge at
which the logic behind it enters or leaves reset. The register block sees
the core's reset state through a registered crossing, which drives
``STATUS.CORE_RESET``.

All resets are synchronous, because the ASAP7 scan flops have no
asynchronous reset. Control registers have a reset and wide datapath
registers do not.

Scan
----

Scan is full, with clock gating. Each lane has 4 chains, stitched by
location after the first global placement. The top has 3 chains on
``clk`` and 1 on ``clk_axi``. The 32 lane chains run to tile ports, and
the chain numbers are those of ``scan_in`` and ``scan_out`` in the
interface. ``scan_en`` drives the test enable of every clock gate and gets
a buffer tree at both levels. The ASAP7 scan flops have only a QN output,
and data shifted through a chain is inverted once for each flop. A chain
of odd length returns its data inverted. The scan ports stand in the RTL with ``scan_out`` tied low and are
declared as inserted. Shift runs at 10 ns on both clock ports.

Power
-----

The static IR drop is limited to 2.5% a rail, shared as 1.0% in the lane
and 1.5% in the top, because the drops of the two levels add. The analysis
counts 3 mW for each 256x64 SRAM and 5 mW for each 256x128 SRAM, which is
16 mW a lane and 128 mW for the tile. These are assumptions, not figures
from an SRAM model. Cell power comes from the activity of the sustained
SpMV run.

The lane grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top has M7 straps down to the lanes' M6 pins and an M8 and
M9 mesh fed at the bump sites assumed in *Norham-TRSV integration notes*.

SLVT cells are held to 32% of the cells at each level by the synthesis and
repair settings, and a project script measures the share.

Lane port budgets
-----------------

One set of input and output delays, loads and drives covers all eight
lane instances in both orientations. Each lane port is registered on the
lane side, and the set splits each cycle between the register and its
buffer inside the lane and the spine wire and the top's register outside.
The lane is closed against that set and the tile is assembled. The tile is
then timed flat with extracted parasitics across both levels, the set is
revised once from the flat figures, and both levels are closed again. The
budget at each port must cover the worst flat figure over the eight
instances with no flat violation. The figures and the per-port table of
budget against worst flat figure are in *Norham-TRSV lane floorplan*.

Verification
------------

The reference model comes first. It computes every result bit-exactly in
stream order, as the interface defines. The self-checking top-level
testbench is written from this specification and the interface by an
engineer who wrote no RTL. It compares each result with the model,
checks order within a lane, and treats the order between lanes as free.
Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - ``spmv``
     - SpMV over 4,096 rows, 16 nonzeros a row, columns spread evenly
     - results, ``FIGURE spmv_nnz_per_cycle`` and ``FIGURE lanes``, and
       the activity for power
   * - ``solve``
     - solve with levels of 64 consecutive rows and eight nonzeros a row
     - results, ``FIGURE solve_nnz_per_cycle``
   * - ``solve6``
     - as ``solve`` with six nonzeros a row
     - results, ``FIGURE solve6_nnz_per_cycle`` at or above the solve
       target
   * - ``backpressure``
     - random stalls on all nonzero streams and on ``res_ready``, a
       three-level then a four-level solve
     - results, ``DONE`` at the end of each operation only
   * - ``core_reset``
     - ``rst_n`` pulses of one cycle and longer in mid-traffic, a beat
       offered in every cycle around them, an access in the first cycle
       after
     - no beat taken at a reset edge, no stale request, the stretch
   * - ``axi_reset``
     - ``axi_rst_n`` alone during an operation, an access in the first
       cycle after
     - the operation ends normally, register reset values
   * - ``malformed``
     - each malformed case, including nine open rows and a column of
       512 x ``LANES`` or more
     - error bits, and that the tile goes on
   * - ``regs``
     - each register, byte strobes, unaligned and unmapped accesses,
       ``START`` while busy and in core reset
     - access results, ``BUSY`` and ``DONE`` at a start, ``irq``
   * - ``fp_special``
     - subnormals, infinities, NaNs, signed zeros and overflow
     - values and ``INVALID`` and ``OVERFLOW``
   * - ``budgets``
     - single requests between each pair of lanes, each level release
       with every lane as the gathering lane, and for every lane a stream
       of requests to a busy bank with requests to a free bank behind
       them
     - round trip of 9 cycles and release of exactly 8, by the exact port
       figures of *Norham-TRSV interface*, and every lane within 16
       cycles of a control lane whose requests all find free banks
   * - ``ordering``
     - solve then solve, solve then SpMV, SpMV then solve, with a full
       result path during closing rows
     - no load passes a barrier, no deadlock

Mutants and coverage are run on the testbench, and the level barrier and
the x store's ordering are model-checked as described in *Norham-TRSV
protocol models*. The netlists are simulated at gate level, each scan
chain is shifted in simulation, and a short four-state simulation checks
that no control output is unknown after reset.

Lane port check
~~~~~~~~~~~~~~~

The testbench sees only the tile's ports, so ``make lane-ports`` binds a
monitor to every lane and checks the cycle budgets at the lane ports in
the ``budgets``, ``solve``, ``backpressure`` and ``spmv`` runs, on the RTL,
on the tile RTL with the lane netlist and on both netlists (give
``CHECK_LANE_STAGE`` and ``CHECK_TILE_STAGE`` for the routed ones). The
ports are sampled at the falling edge, and edges are numbered as in the
tables of *Norham-TRSV interface*. A lane's next gather counts as waiting
when the first beat that it took behind the ``LEVEL_END`` needs a gather,
was taken at ``nz_`` no later than the level's last ``lv_done`` and finds
a credit. Every such lane must register that gather at ``gq_`` exactly 8
edges after the last ``lv_done``, and no lane may do so sooner. Responses
are matched to requests by tag, and a response at ``gr_`` at edge r is
taken as a grant at edge r - 6, which the monitor confirms as a read at
the target bank's ``gs_`` port. Counting from a request's edge 0, a
request is conflict-free when no other request for its bank, from any
lane, was registered by edge 0 and granted at edge 2 or later, the bank's
``gs_write_wait`` was low at edges 0 and 1, and no older request of its
lane was granted at edge 2 or later. Its round trip must be at most 11
cycles. A request that meets the same conditions except for one older
request of its lane, granted at edge 3 or later, must have its response
at ``gr_`` at edge 8. Each run prints the counts, the extreme gaps and
the distribution of round trips, and fails if it checked no level or no
conflict-free gather. At gate level the testbench's own reset check fails
on the lane chains' ``scan_out``, which stays unknown until its flop is
first written, so there only the monitor's verdict counts. The target
``lane-ports-mutant`` releases the lanes one cycle late and lets lane 5
offer only its oldest request, and the monitor must fail each.
