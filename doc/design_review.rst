Design review
=============

The plan was reviewed against the requirements before design work, and
the changes made after it were reviewed in the same way. Each row below is
a case that fails under the earlier plan, with the fix that *Norham-TRSV
specification* and *Norham-TRSV interface* now carry. No requirement was
eased. Rows 1 to 11 are the findings of *Design review of the tile plan*,
and rows 12 to 16 come from the second review. Rows 17 to 19 are cases
that release 1.0 left open, found by its mutants checks and its hand-off.
They change no RTL and no layout. Rows 20 to 29 are the findings of the
review of release 1.1's clock plan, in which a reviewer who had no part in
the plan worked its cases on a build of it to the routed ECO stage. They
change no RTL and no lane. Rows 30 to 43 are the findings of the review of
release 1.2's error interrupt, in which a reviewer who had no part in the
change worked its cases on the patched RTL, in small simulations of the
AXI4-Lite block and the core's control. Rows 44 to 46 came from the
testbench's edge checks of the interrupt, which were written after
release 1.2's commit, and row 47 from the proof of the start handshake
(*Norham-TRSV protocol models*, Acknowledge and busy). Rows 48 to 56 are
the findings of the review of release 1.3's fix of row 47, in which a
reviewer who had no part in the fix, its interface text or its ECO plan
worked their cases on the patched RTL in small simulations and proofs,
and row 57 came from sign-off's equivalence check of the first ECO
netlist. Row 58 came from solve runs with evenly spread columns, and its
fix is release 1.4. Row 59 came from ``make targets`` in release 1.4's
release run, and its fix is release 1.4.1.

Each row names the testbench run (``+test=NAME``), the sign-off check or
the run that covers it. A row is covered only where that test stands in
the testbench or in the sign-off configuration. A row is open where part
of the failing case has no test or its run is still to come, and missed
where the test runs and fails.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 22 11

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A lane gets nine open rows. The eight accumulator slots fill, the
       ninth row's product waits, and only beats queued behind it could
       close a row. The reorder buffer, the tags and the intake fill, and
       every lane stops at the next barrier.
     - high
     - At most eight open rows is a stream rule. The intake drops a beat
       that would open a ninth row and sets ``ROW_LIMIT``.
     - ``+test=malformed`` (ninth row, alone and with a bad kind or
       column), ``+test=spmv`` and ``+test=solve`` at exactly eight
     - covered
   * - 2
     - One solve ends and the next operation's ``LOAD_B`` and
       ``LOAD_DINV`` for row r are written before the finisher of the
       first solve has read 1/d of row r, so x of row r is wrong and
       nothing is flagged. A ``LOAD_X`` for SpMV can likewise overwrite x
       that another lane, still in the last solve level, is gathering.
     - high
     - Every operation ends with a barrier. Loads behind an unreleased
       barrier wait in the intake, and a lane completes a barrier only
       when its units behind the gather unit are empty and its x writes
       are in the SRAM.
     - ``+test=ordering`` (solve then solve, solve then SpMV, SpMV then
       solve, loads right behind the last barrier), and the protocol
       models of the barrier and the x store (``make model``)
     - covered
   * - 3
     - A dropped ``NZ_LAST`` leaves its row open, so the barrier never
       completes. A row split by a ``LEVEL_END`` waits behind the stopped
       gather unit. With six lanes, a column that would belong to lane 6
       or 7 is never granted and stops the reorder buffer.
     - high
     - The intake checks the column against 512 x ``LANES``. A malformed
       ``NZ`` or ``NZ_LAST`` goes on with no gather and adds -0. A
       ``LEVEL_END`` closes any open row and flags it. No malformed beat
       stops the lane.
     - ``+test=malformed`` (dropped ``NZ_LAST``, rows open at a barrier,
       columns of 512 x ``LANES`` and above)
     - covered
   * - 4
     - A start written while ``rst_n`` is low is answered OKAY and lost
       in the core's reset, and the old ``DONE`` remains, so old results
       look new. A start written during a solve latches a new mode in
       mid-operation.
     - high
     - A start crosses as a request held until the core takes it. A start
       while ``BUSY`` or ``CORE_RESET`` is set gets SLVERR and sets
       ``START_REFUSED``.
     - ``+test=regs`` (start while busy), ``+test=core_reset`` (start in
       core reset and in the first cycle after it), ``+test=axi_reset``
       (a status read in the first cycle after the AXI reset),
       ``+test=axi_reset_start`` (``make axi-reset-start``, a ``START``
       offered for H+1 and taken there)
     - covered; the ``axi_reset_start`` run passed its 56 cases in run
       ``release_1_3``
   * - 5
     - ``rst_n`` is sampled low at one edge while the station's registered
       ready is still high. A beat is then handshaken at the next edge, at
       which the station resets and discards it.
     - medium
     - Every ready and valid at a port is gated by the registered reset of
       its domain.
     - ``+test=core_reset`` with a beat offered in every cycle around the
       reset
     - covered
   * - 6
     - A station on each of the four gather legs makes the round trip 13
       cycles, over the limit of 11. Stations on some lanes' legs only
       make the latency unequal, so two responses can reach one lane in
       the same cycle with nothing to arbitrate them, and a tag is never
       filled.
     - high
     - No station on the gather paths. Each leg of at most 385 um is one
       cycle, and any stage added later goes on every path alike.
     - ``+test=budgets`` for every pair of lanes, with the crossbar's
       assertion of a fixed response latency. Flat timing of the four
       legs at the slow corner (``make flat-timing``)
     - covered; flat timing meets every leg and every port lies within
       its budget (run ``flat_budget_view``)
   * - 7
     - With a four-cycle credit loop, four credits leave about 1.6
       requests in a queue on average, and the window of the two oldest
       is often one deep. The matching then gives 0.80 requests a lane a
       cycle (6.4 for SpMV), and 0.61 to 0.67 with a station on the loop,
       below the 0.75 needed.
     - high
     - Eight-entry queues with eight credits, estimated at 6.8 nonzeros a
       cycle for SpMV and 4.5 for a solve.
     - sign-off goals ``spmv_nnz_per_lane_cycle`` and
       ``solve_nnz_per_lane_cycle`` on ``+test=spmv`` and ``+test=solve``
     - covered, 0.837 and 0.553 a lane (run ``release_1_0_1``)
   * - 8
     - Level scheduling often numbers the rows of a level consecutively.
       With rows assigned to lanes in blocks of 512, a 64-row level on
       rows 576 to 639 lies in lane 1 alone, and its 512 nonzeros take at
       least 545 cycles, 0.94 a cycle against 4.
     - medium
     - Rows are interleaved, global row g in lane g mod ``LANES``, so 64
       consecutive rows put eight in each lane.
     - ``+test=solve``, whose levels are consecutive rows
     - covered
   * - 9
     - With six lanes the tile owns 3,072 rows, and columns 3,072 to 4,095
       name no lane.
     - medium
     - With fewer lanes the tile serves 512 x ``LANES`` unknowns, as the
       specification and the README state, and a larger column is flagged
       as ``BAD_COLUMN``.
     - *Norham-TRSV specification*, Lane count, and ``+test=malformed``
       with a column of 512 x ``LANES``. Only the eight-lane tile is
       simulated.
     - covered
   * - 10
     - The solve estimate used the average lane. A level ends with its
       slowest lane, whose last grant comes at about 84 cycles rather than
       76, so a level takes about 114 cycles, 4.5 a cycle. Five or four
       nonzeros a row give only 3.9 or 3.6, and even a crossbar without
       conflicts needs about four a row.
     - high
     - The specification derives and states the bound of six or more
       nonzeros a row at 64-row levels. The solve workload has eight a
       row, and a second run has six.
     - ``+test=solve``, ``+test=solve6`` and the sign-off goals
       ``solve_nnz_per_lane_cycle`` and ``solve6_nnz_per_lane_cycle``, on
       the cases of row 58
     - covered; 0.586 and 0.527 a lane at eight and six a row on release
       1.4 (run ``record_1_4``)
   * - 11
     - The result stream carries two results a cycle, one for each row, so
       SpMV with two nonzeros a row cannot exceed 4 a cycle.
     - medium
     - The specification states the bound of more than three nonzeros a
       row for SpMV, and the SpMV workload has 16.
     - ``+test=spmv`` and the sign-off goal ``spmv_nnz_per_lane_cycle``
     - covered
   * - 12
     - Nothing in the stream marked the barrier that ends an operation, so
       the core could not tell when to clear ``BUSY``, and beats of the
       next operation could run under the old mode.
     - high
     - Bit 92 of ``LEVEL_END`` (last) marks that barrier. ``DONE`` is set
       when it completes in every lane, and later beats wait for the next
       start.
     - ``+test=backpressure`` with a three-level then a four-level solve,
       ``+test=malformed`` with lanes that disagree on the last bit
     - covered
   * - 13
     - The port registers balanced with the rest of the clock tree get
       about 590 um of trunk in their latency. That uses all of the 550 to
       610 ps that the I/O budgets leave for latency, clock-to-output and
       the port buffer.
     - high
     - The tile's port budgets count from the mean clock arrival at its
       registers, the port registers are balanced within 58.8 ps of that
       mean, and the integration notes give the tile's insertion delay for
       the chip's clock tree to balance. An early branch was built first
       and failed the port-skew check.
     - sign-off's clocks and slack checks of the routed tile, and flat
       timing of the tile ports (``make flat-timing``)
     - covered; sign-off's clocks check passes 16 of 16, and flat timing
       meets with every port inside its budget (run ``flat_budget_view``)
   * - 14
     - The adder waits for a full finisher, the finisher waits for the
       multiplier, and the multiplier waits for the adder, so all three
       stop.
     - high
     - The multiplier and the adder never stall. A product issues only
       when its row's sum will be ready and, if it closes the row, with a
       finisher entry reserved. A finish starts only with result space
       reserved.
     - ``+test=ordering`` with the result path held low during closing
       rows
     - covered
   * - 15
     - After a new start was answered, ``STATUS`` still showed the
       previous operation as done until the core took the request, so
       software could mistake old results for new ones.
     - medium
     - ``DONE`` is cleared and ``BUSY`` set in the cycle in which the
       ``START`` write is taken.
     - ``+test=regs``, and the status read after every start of the
       testbench
     - covered
   * - 16
     - A core reset shorter than the reset's path through the tile left
       gather requests sent before it in the crossbar, which then answered
       lanes that had already been reset.
     - high
     - The core reset is stretched inside the tile to at least eight
       cycles after ``rst_n`` rises, and reaches every unit with equal
       depth.
     - ``+test=core_reset`` with one-cycle pulses in mid-traffic and
       around a level release
     - covered
   * - 17
     - Every lane releases a level 9 cycles after the last x write, one
       late. The two-level gap at the ports rises from 32 to 33 cycles,
       inside the interface's bound of 35, and only an RTL assertion,
       which the mutants run leaves out, sees it.
     - medium
     - The interface gives the exact port figures that follow from its
       tables: 28 or 30 cycles for a single nonzero, and 32 for the
       two-level case, with a cycle for each far lane's station.
     - ``+test=budgets`` with every lane as the gathering lane, and the
       lane port check (``make lane-ports``), which holds every release
       of every lane to 8 at the lane ports on the RTL and both netlists
     - covered; the mutant is caught at the lane
       (``runs/bench_mutants_1_0_1.rst``)
   * - 18
     - A crossbar queue offers only its oldest request, so a request
       behind one that waits on a busy bank waits too. The lane falls six
       cycles behind its control lane, inside the bench's bound of eight.
     - medium
     - The interface states that the second-oldest request is granted
       as soon as its bank is free. Each queue gets a directed stream in
       which its requests to a busy bank have requests to free banks
       behind them.
     - ``+test=budgets``, every lane within 16 cycles of a control lane,
       and the lane port check's second-oldest rule (response at edge 8)
     - covered; the mutant falls 67 cycles behind and is caught at the
       tile
   * - 19
     - A chip integrator gets no abstract or timing view of the tile, and
       the constraints of both levels read only where the sign-off
       command is installed, because they call its ``at_mean_arrival``.
     - high
     - ``make handoff`` writes the tile's LEF abstract and its slow, fast
       and typical Liberty from the routed tile, and each level's
       constraints by mode and corner with the reference pin that
       sign-off picks.
     - ``make tile-liberty-check`` (views against the routed tile within
       5 ps), ``make handoff-sdc-check`` (same port slacks within 0.1
       ps) and ``make handoff-sdc-missing-pin``
     - covered (``runs/tile_views.rst``, ``runs/handoff_sdc.rst``)
   * - 20
     - The integration notes still give release 1.0.1's latencies. An
       integrator who balances the chip's tree to 486.1 ps would clock
       the tile's registers 74 ps late at the slow corner, over the
       58.8 ps that the tile holds its own port registers to.
     - high
     - *Norham-TRSV integration notes*, Clocks, give the figures of the
       release run at all three corners, and the ``clk_axi`` offset.
     - the release run's sign-off extraction (``clock_arrival`` figures
       of the tile's report)
     - covered (``runs/release_1_1.rst``)
   * - 21
     - The trunk's rule of twice the width is not drawn. The router
       tapers every M6 segment of the trunk nets to the default width,
       so the derivation, which halved the resistance, was wrong.
     - medium
     - The plan states the default width, and the derivation takes the
       platform's single-width M6 values.
     - routed tap arrivals against the derivation
       (*Norham-TRSV floorplan*, Clocks)
     - covered (``runs/tile_clock_plan.rst``)
   * - 22
     - ``clk_axi`` was aligned at the slow corner only. About 110 ps of
       ``clk``'s latency is trunk wire, which does not scale with the
       corner, so ``clk_axi``'s registers came 47.5 ps before ``clk``'s
       at the fast corner.
     - medium
     - The chain stops where the larger of the slow and the fast
       offsets is least, and the clock check reports both. Routed, the
       offsets are +49.3 and -26.1 ps, and the crossings keep over 30 ps
       of hold slack.
     - clock check of ``13_eco`` and sign-off's slack check
     - covered (``runs/tile_clock_plan.rst``)
   * - 23
     - The skew limit of 30 ps does not bound the tree builder, which
       passed a tree at 35.6 ps, and the plan's spread of at most 40 ps
       rested on it.
     - medium
     - The plan gives the measured spread (39.3 ps at the slow corner)
       and keeps the 60 ps target, which the release's targets table
       holds.
     - ``make targets`` and the clock check of ``13_eco``
     - covered
   * - 24
     - An input port's hold path gets no credit for the clock path that
       the reference register shares with the capturing register, so it
       pays 24 ps of derate at the fast corner and 35 ps at the slow one.
     - medium
     - The plan states the term, and the hold buffers it takes are
       counted by class in the run record. The port budgets are the
       specification's and stay.
     - sign-off's slack check (hold at every corner)
     - covered (``runs/tile_repair_buffers.rst``)
   * - 25
     - The gated trees' 265 buffers are SLVT while the plan said LVT.
       Repair after the tree could also resize the tree's cells and move
       the arrivals that the trees balance.
     - medium
     - The plan states that the tree builder takes SLVT there. The
       tree's cells are marked after the tree so that repair leaves
       them.
     - the clock check's spread at both corners
     - covered
   * - 26
     - The derivation of the tap latency was right in total but wrong in
       its parts (wire 113 ps measured against 89 ps derived).
     - low
     - The derivation uses a distributed line at the default width, and
       the plan gives it beside the routed figures with the cause of the
       18% that remains.
     - *Norham-TRSV floorplan*, Clocks
     - covered
   * - 27
     - The plan's power figure for the trunk was 260 fF and 0.11 mW, and
       it left out the ``clk_axi`` chain.
     - low
     - The plan gives the extraction's 161 fF and 0.07 mW and the chain.
       The tree's drop is counted by sign-off's drop check on the routed
       tile.
     - sign-off's ir check
     - covered
   * - 28
     - The ECO's hold margin, its comment and the floorplan's stage table
       disagreed (4 ps against 20 ps).
     - low
     - All three give 4 ps, with the reason, and the run record gives
       the hold buffers each stage adds.
     - ``runs/tile_repair_buffers.rst``
     - covered
   * - 29
     - The plan named the columns 1 to 4 in one place, and the flow's
       clock check did not look at ``clk_axi``'s registers.
     - low
     - The text numbers the columns 0 to 3, and the clock check reports
       ``clk_axi``'s offset from ``clk`` at both corners.
     - the clock check
     - covered
   * - 30
     - A ``START`` is written while a malformed beat of the next operation
       waits in a lane's intake. The core clears bits 7:0, the lane sets the
       bit again two ``clk`` cycles later, and ``ERROR`` never reads 0, so
       ``irq`` does not fall as the interface promised.
     - high
     - The interface gives when bits 7:0 read 0 after a start (fourth and
       fifth edges after the write), when ``irq`` falls (sixth), that a new
       operation's bit can keep it high, and that you read ``ERROR`` before
       ``START``.
     - ``+test=err_irq`` reads ``ERROR`` at W+4 and W+6 or at W+5 and W+7
       on 31 starts, holds ``irq``'s fall to W+6, and starts an operation
       with a malformed beat already waiting in a lane's intake. These
       checks came after release 1.2's commit.
     - covered
   * - 31
     - The interface tied the latency of an error bit to the edge at which
       the lane takes the beat, which no port shows, and gave two to three
       cycles where the core reset and the start take other figures.
     - high
     - Each figure now counts from what the ports show: ``DONE`` for lane
       errors, the write's edge for a start, and the edge that first samples
       ``rst_n`` low for a core reset.
     - ``+test=err_irq`` times four core resets in both ``clk_axi``
       phases against P5, P7 and P9 (after release 1.2's commit).
     - covered
   * - 32
     - The plan named one new register. Release 1.1 had dropped the held
       write data bit 2 with ``axi_wdata[2]``, so the ECO brings back two.
     - high
     - The plan lists both, with two ``clk_axi`` sinks, two scan flops and
       the hold repair of their port paths.
     - sign-off's frozen and equiv checks, the scan shift simulation
     - covered
   * - 33
     - A lane error raised just before a core reset reaches the core can
       read 1 for one ``clk_axi`` cycle, so ``irq`` pulses once.
     - medium
     - The interface states that such an error may show for one cycle or
       not at all.
     - ``+test=err_irq`` takes 24 core resets 1 to 12 cycles after a
       malformed beat, and allows one run of ``irq`` at most, ending at the
       clear (after release 1.2's commit). The sweep gave pulses of one and
       two cycles, so the interface now says one or two.
     - covered
   * - 34
     - The AXI reset text counted from the second edge that samples the
       reset low, which a pulse of one cycle never gives.
     - medium
     - The registers clear from the edge after the first that samples
       ``axi_rst_n`` low, a one-cycle pulse included, until the edge after
       the first that samples it high.
     - ``+test=err_irq`` applies one AXI reset pulse of exactly one cycle,
       with a ``CTRL`` write and read in the first cycle that the block
       accepts (after release 1.2's commit).
     - covered
   * - 35
     - The proof with ``ERR_IRQ_EN`` held at 0 covers the functional mode
       alone, and software written for release 1.1 may write ones to
       ``CTRL`` bit 2, as release 1.1's testbench does.
     - medium
     - The plan states the proof's scope, and the interface asks software
       of release 1.1 to write 0 to bit 2.
     - ``make eco-equivalence``
     - covered
   * - 36
     - Release 1.1's testbench ends BENCH FAIL on the ECO tile, and nothing
       judged whether it failed only where the change explains.
     - medium
     - ``make eco-regression`` passes only when every run passes but the
       listed one, which must fail with exactly the listed messages.
     - ``make eco-regression``. On the build of the release run
       ``release_1_2`` every run gave the expected result, ``regs`` with
       exactly the two listed messages, in run ``release_1_2_regression``
       (158 minutes).
     - covered
   * - 37
     - The plan let the new flops join any chain that passes near them, and
       the scan shift check compares chain lengths with the stitch step's
       log of release 1.1.
     - medium
     - The ECO joins the ``clk_axi`` chain only and reports every chain of
       the top as the stitch step does, and the scan shift check reads that
       report.
     - the scan shift simulation of the ECO tile
     - covered
   * - 38
     - ``make signoff`` and the project's own checks read release 1.1's
       tile.
     - medium
     - They build the ECO, and sign off and check the ECO tile.
     - ``make signoff``
     - covered
   * - 39
     - The frozen comparison leaves fill out, and nothing judged the plan's
       size limits.
     - medium
     - The size limits are goals on sign-off's frozen figures, and the plan
       states that fill is not compared. No check holds the cleared fill to
       its windows.
     - sign-off's goals check
     - covered, except the fill windows
   * - 40
     - The plan's window around the AXI4-Lite block was undefined, and the
       block spans 300 um.
     - low
     - Each new cell sits at the centre of what it connects to, with the
       fill cleared 4 um to each side and one row up and down.
     - sign-off's slack and electrical checks
     - covered
   * - 41
     - A ``START`` during a core reset is refused only once ``CORE_RESET``
       reads 1. One taken in the first cycles is answered OKAY and dropped.
     - low
     - The interface says so.
     - ``+test=err_irq`` writes ``START`` at each edge from P0 to P9 of
       ten core resets, and checks each response against ``STATUS`` read
       at the same edge (after release 1.2's commit).
     - covered
   * - 42
     - After scan shift the core's error bits hold shifted data until a
       core reset, so an AXI reset alone does not make ``irq`` defined.
     - low
     - The interface asks for both resets.
     - text only
     - covered
   * - 43
     - The new text strung facts with semicolons, spoke of the driver, and
       spelled synthesize two ways.
     - low
     - Reworded.
     - text only
     - covered
   * - 44
     - After a start, the interface let ``irq`` fall at the sixth edge after
       W in every case. Where the last operation left bit 7 alone, it falls
       at the fifth, one edge after bit 7 reads 0.
     - low
     - The interface gives the fifth edge for bit 7 alone and the sixth
       where any of bits 6:0 was set. Found by the testbench's edge checks
       after release 1.2's commit.
     - ``+test=err_irq``, two starts after a last mismatch
     - covered
   * - 45
     - The interface said that a start between P0 and P4 of a core reset is
       answered OKAY and dropped. The block does so up to the last
       ``clk_axi`` edge before ``CORE_RESET`` reads 1, P6 or P5 by the
       phase.
     - low
     - The interface gives P6 or P5, and refusal from P8 or P7. Found by
       the testbench's sweep after release 1.2's commit.
     - ``+test=err_irq``, ten core resets
     - covered
   * - 46
     - Two mutants of the AXI4-Lite block survive the patched testbench's
       listed runs. Bit 18 of ``LEVEL_COUNT`` needs 262,144 barriers in
       one operation, about 2.1 million cycles, and more beats a lane than
       the stored streams hold. ``core_ack_q`` in ``BUSY`` was taken to be
       redundant, because the core never raises its acknowledge without
       its busy flag. The proof of that invariant fails (row 47), and the
       mutant then behaves as the RTL does in every run of the testbench.
     - low
     - None in the design. The ``level_count`` run generates 266,240 empty
       barriers a lane and checks ``LEVEL_COUNT`` exactly. On the design
       of row 47's fix, the invariant is proved under every input, which
       makes the second mutant redundant.
     - ``make eco-level-count`` (outside sign-off's list, in CI): the RTL
       passes and the bit 18 mutant fails. On release 1.3's RTL, ``make -C
       formal ack-busy-ports`` proves ``core_ack`` -> ``core_busy`` at every
       ``clk`` edge under every input, AXI resets included, so the
       ``core_ack_q`` term never changes ``activity`` and its mutant equals
       the RTL in every state reached after a core reset.
     - covered in release 1.3, open in release 1.2
   * - 47
     - A one-cycle AXI reset sampled at the edge W that takes a ``START``
       write clears the block's request before it sees the core's
       acknowledge, while the core still takes the start. ``BUSY`` reads
       0 and ``DONE`` 1 from W+3 while the operation runs, and a second
       ``START`` is answered OKAY and taken while the core is busy. The
       interface promises that ``BUSY`` shows the core's activity after
       an AXI reset, and that a start while busy is refused. The fault
       dates from release 1.0.
     - medium
     - Fixed in release 1.3 (*Norham-TRSV AXI reset ECO*): the AXI reset
       keeps the request until the core's acknowledgement or a core reset
       clears it (``request_q <= request_q && !core_ack_q && !core_reset_q``
       in the reset branch), with no new register. The behaviour is given
       in *Norham-TRSV interface*, Registers, AXI reset and a start.
     - ``make eco-axi-reset-start``: 56 cases pass on release 1.3's RTL and
       release 1.2's RTL fails the four whose ``START`` is taken at E. The
       cases also run in sign-off's ``+test=axi_reset``. ``make -C formal
       ack-busy-ports`` proves on release 1.3 and fails on release 1.2.
       Both passed in release 1.3's release run (``release_1_3``).
     - covered in release 1.3, missed in release 1.2
   * - 48
     - The planned proof of the ECO tile against release 1.2 with ``axi_rst_n`` held at 1 cannot pass. The equivalence checker leaves registers free, so the AXI block's reset register takes either value whatever the pin holds, and the two releases differ at ``request_q`` while it reads 0.
     - low
     - The reset register's QN is opened in copies of both netlists and tied low, which stands for ``axi_rst_n`` high at every edge before the one compared.
     - ``make eco-lec-release``: passes on the final ECO tile, and ended undecided (exit 2) on the first ECO netlist of row 57.
     - covered
   * - 49
     - The make rule of ``axi_reset_start`` passed an option that the verdict script did not take and broke the shell on a title with an apostrophe, and the verdict accepted a ``START`` at E that was dropped.
     - medium
     - The script takes ``--want pass|fail`` and each case checks that the start runs exactly once, by its results and counters. The titles are quoted for the shell.
     - ``make eco-axi-reset-start``, both verdicts, and its checker failing on wrong expectations and on a missing log, a time-out, a crash and a cut log
     - covered
   * - 50
     - Release 1.3 was not yet in ``make signoff`` or CI, and CI's equivalence step built release 1.2's synthesis while reading release 1.3's.
     - medium
     - ``scripts/signoff.sh`` builds release 1.2's ECO and compares its DEF, builds and signs off release 1.3's ECO tile and runs the project's checks on it. CI runs release 1.3's bench, ``axi_reset_start``, ``ack-busy-ports`` and ``eco2-synth`` with ``eco-lec-synth``.
     - CI, and ``make signoff`` in run ``release_1_3``
     - covered
   * - 51
     - Two mutants of the new line survived the first case set: without ``!core_reset_q`` a start taken at E of a long AXI reset runs after a core reset that should discard it, and without ``!core_ack_q`` an operation that ends inside a long AXI reset is taken again.
     - medium
     - None in the design. Cases 53 (a 30-cycle AXI reset over a core reset) and 55 (an operation ending inside a 35-cycle AXI reset) were added.
     - ``+test=axi_reset_start`` and ``+test=axi_reset``: both mutants end BENCH FAIL, each in its own case
     - covered
   * - 52
     - The design review, the protocol models' text, the integration notes and the README still described the fix as proposed and the fault as open.
     - low
     - Updated with the release 1.3 patch. The integration notes kept the erratum until release 1.3 was signed off in run ``release_1_3``, and then dropped it.
     - none, a text change
     - covered
   * - 53
     - The interface's summary of an AXI reset and the integration notes said that ``DONE`` is set as usual when the running operation ends, which it is not for an operation that ends inside the reset.
     - low
     - Both now say that such an operation leaves ``DONE`` at 0, as *Norham-TRSV interface*, Registers, AXI reset and a start, gives it.
     - ``+test=axi_reset``, cases 54 and 55
     - covered
   * - 54
     - A master reset with the block never sees the response of a ``START`` taken at E, and if the operation ends inside the reset, ``BUSY`` and ``DONE`` both read 0, so software cannot tell whether it ran and may send it again.
     - low
     - The interface tells software to read ``CYCLE_COUNT`` and ``LEVEL_COUNT``, which the core clears when it takes a start and the AXI reset keeps, and not to repeat a ``START`` for a lost response.
     - ``+test=axi_reset``, case 55 reads the counters
     - covered
   * - 55
     - A lone half of a write sent after an AXI reset pairs with the other half of the next write.
     - low
     - The interface and the integration notes ask for the AXI master and interconnect to be reset with ``axi_rst_n``.
     - none, a rule for the system
     - covered
   * - 56
     - A ``START`` refused at E never shows ``START_REFUSED`` or ``irq``. The scan case was given as new, though release 1.2 also takes a stray scanned request before its AXI reset acts. With the AXI reset alone at power-up, ``request_q`` stays unknown where release 1.2 clears it.
     - low
     - The interface states all three and asks for both resets after scan shift, as at power-up.
     - ``+test=axi_reset``, case 52 (a ``START`` refused at E because ``CORE_RESET`` reads 1)
     - covered
   * - 57
     - The first ECO netlist of release 1.3 took a net of release 1.2's tile into ``request_q``'s new cone because it agreed with a net of the new synthesis on the generator's random stimulus. Sign-off's equivalence check found ``request_q``'s next state different from the synthesized netlist's, and the equivalence checker's proofs failed, though every gate-level run passed.
     - medium
     - The generator mends a changed register by ORing its old next state with a product of two or three start register outputs where that product is exactly the added term (here ``request_q`` AND NOT ``core_ack_q`` AND NOT ``core_reset_q``, one inverter and one AO31), and reuses no logic net there. The proofs are the guard against a wrong match.
     - sign-off's ``equiv`` and ``make eco-equivalence`` on the final ECO tile
     - covered
   * - 58
     - The solve goals were held on workloads whose levels took 64 consecutive rows, eight a lane and four a bank, each row gathering from a fixed rotation of lanes, which is nearly free of crossbar and write-queue conflicts. With every column drawn uniformly over the x of earlier levels and a level's rows drawn at random in each lane, release 1.3 gives 3.64 to 3.67 nonzeros a cycle at six a row. A row's x write held one of four entries of its bank from its closing term's issue, so a fifth closing row on one bank waited for the first x to be written, and the crossbar's banks granted on their own, so a lane that won two banks kept one and the other stayed idle while another lane asked for it.
     - high
     - The x store's write queue holds eight entries a bank, one for each closing term that the result buffer lets be under way. The crossbar grants in two steps, the oldest requests first and then the second-oldest requests of lanes still without a grant at the banks left, so that no grant is lost. The ``solve`` and ``solve6`` cases are drawn so, in 32 levels of 64 rows.
     - ``+test=solve`` and ``+test=solve6`` with the goals of row 10, ``+test=budgets`` with sixteen-row bursts into each bank of each lane (which fail the x store's ``write_space`` held at 1 and its write wait held in reset), the crossbar's assertion that no bank stays idle while a lane without a grant offers it an entry (which fails on release 1.3's allocation), and ``make throughput`` at four to eight a row over four more seeds
     - covered; 4.689 and 4.215 nonzeros a cycle (run ``record_1_4``), and 4.66 to 4.69 and 4.19 to 4.22 over the seeds, against 4.08 to 4.10 and 3.64 to 3.67 on release 1.3 (run ``throughput_1_4``)
   * - 59
     - Release 1.4 misses two of release 1.1's targets of the top: 3,071 hold buffers against at most 3,000, and 23.11 mW on SpMV, 14.7% under release 1.0.1's 27.103 mW against at least 15%. The ECO's hold repair padded every end to 7 to 9 ps past its 4 ps margin, 1,387 buffers for 17 ends that missed, and the crossbar's 2,968 registers, none behind a clock gate, drew 4.66 mW, of which the queues' backlogs, written one slot at a time, drew 0.83 mW.
     - medium
     - Each backlog slot of the crossbar's queues has its own clock gate, open only in the cycle that writes it, with ``scan_en`` as its test enable. The ECO pads each end that misses hold to a 10 ps margin and no further, since sign-off read an input port's path 5.4 ps worse than the router at the fast corner.
     - ``make targets``, with the tile's power from sign-off's ``power`` check on ``+test=spmv``; sign-off's ``slack`` check at the fast corner; ``make scan-shift`` through the chains that hold the gated slots
     - covered; 1,798 hold buffers and 22.37 mW, clock 3.78 mW, 17.5% under 27.103 mW, with sign-off's hold +4.8 ps at the fast corner and all 36 chains shifted (run ``release_1_4_1``)

The first review also left two budgets to be measured, because the plan's
figures could neither confirm nor refute them. The static drop split of
1.0% in the lane and 1.5% in the top is held by sign-off's drop check at
each level. Both levels meet their shares (0.57% in the lane and 0.87% in
the top, release 1.0), after the lane's supply pins were cut into pieces
(``runs/tile_grid_drop.rst``). The cap of 32%
SLVT cells at each level is measured by ``make targets``, which the
sign-off configuration does not hold.
