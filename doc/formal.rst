Norham-TRSV protocol models
===========================

Two Murphi models in ``formal/`` check the level barrier and the ordering
of reads and writes in the x store, and two SymbiYosys proofs check the
start handshake between the AXI4-Lite block and the core's control (see
Acknowledge and busy). The barrier model works at the level of
messages between lanes, the crossbar and the level sequencer. The x store
model follows one lane's x store cycle by cycle. Both are checked with
Rumur, which turns a model into a C program that explores every reachable
state.

Running the models
------------------

Run ``make`` in ``formal/``. It translates each model, compiles the C with
``-O2 -mcx16`` and four threads, and runs it under a limit of five
minutes. A model passes only when its checker ends with no error, so a
missing tool, a compile failure or a time-out fails the run. The Debian
package ``rumur`` provides the translator, and the makefile installs
nothing.

Run ``make faults`` to build every model again with one deliberately broken
rule at a time (the ``FAULT`` constant at the top of each model). Each of
these variants must fail with the error listed in the tables below, so you
can see that every check is able to fire.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Run time
   * - ``barrier.m``
     - 2 lanes, 2 banks a lane with one row each, 2 levels and the next
       operation's loads and level behind the last barrier
     - 24,541
     - below 1 s
   * - ``xstore.m``
     - 2 banks, 2 words a bank, write queue of 2 a bank, 3 data versions
     - 397,710
     - about 50 s

Run times were taken with four threads on the project's build machine.
Most of the x store model's time goes into the proof that every barrier can
complete.

Barrier model
-------------

Every lane runs the same stream. Operation 0 is a solve that loads b and
1/d of both rows, finishes row 0 with no term in level 0, and gathers two x
values for row 1 in level 1, one from the other lane and one from its own
x store through the crossbar. Operation 1 follows in the stream behind
operation 0's last barrier. It loads b and 1/d of row 1 and x of row 0,
passes a barrier, and gathers the loaded values for row 1.

The model holds the lane's intake, a two-entry reorder buffer, the
finisher, one write queue entry a bank, the x and b/1/d SRAMs, the gather
request and response networks, ``lv_done`` and ``lv_release`` and the
level sequencer, the host's ``START``, and the core reset. Requests and
responses are delivered in any order, which covers every grant order of
the crossbar. Each x and b/1/d word holds the identity of the beat and
lane that wrote it, and garbage after a core reset.

These checks run in every state:

* Data. Every gather returns the x written ahead of the barrier in front of
  it, never an older or a newer value, and the finisher reads the b and 1/d
  of its own operation.
* Order. Results of one lane reach the merge in stream order, and every
  lane receives the releases in barrier order.
* Ownership. An x row holds only values written by its own lane.
* Progress. From every state the run can still end with operation 1
  released, and no state is stuck.
* Protocol. A message that its receiver does not expect is an error, for
  example a response for a tag that is not waiting, a second ``lv_done``
  before the release, or a release for a barrier that the lane has not
  completed.

The model leaves out the gather credits, malformed beats, the row limit,
back-pressure on the result stream, numerics and the AXI block. The core
reset can strike once in a run, at any point, and puts every unit and
every message register in reset at the same step. Units that enter or
leave reset on different edges are not modeled, because the stretched
reset keeps them in reset together.

X store model
-------------

The model holds one lane's ``gs_`` grant from the crossbar, the ``gs_``
input register, the SRAM port of each bank, the write queue of each bank
with the age of its oldest entry, ``gs_write_wait``, the crossbar's
registered copy of it and its count of consecutive grants, and the barrier
logic that forms ``lv_done``. In every cycle the crossbar may grant each
bank, and the finisher or the intake may queue one x write to either bank.
A write from the finisher may instead go straight into a bank whose queue
is empty and whose port has no read at that edge.
A level writes one word of each bank and reads the other, because a solve
never gathers an x row in the level that writes it.

These checks run on every edge:

* A read never returns a version older than the last write queued before
  the barrier.
* The oldest write of a bank takes the SRAM within four cycles.
* A write never enters a full queue.
* A write from the finisher goes straight to the SRAM only at an edge at
  which the port serves no read and no queued write.
* ``lv_done`` rises exactly at the edge at which the last x write of the
  level enters the SRAM, or at the barrier's own edge when no write is
  waiting, and never at another edge.

The model releases the next level in the cycle after ``lv_done`` instead
of eight cycles later, so any early ``lv_done`` shows up. It leaves out the
read data register and the words of each bank beyond the two classes
above.

Rules the RTL must keep
-----------------------

The models pass only with the rules below. Each of them is a requirement
on the RTL.

#. A lane reports a barrier only when its gather unit, accumulator and
   finisher are empty and both x write queues are empty, including the
   writes of ``LOAD_X``.
#. A load behind an unreleased barrier waits in the intake. This holds for
   the last barrier of an operation too, and the next operation's beats
   also wait for ``cfg_start``.
#. The sequencer releases barrier k only when every lane has reported it.
   A lane never reports a second barrier before the first is released.
#. A gather reads the SRAM only. There is no bypass from the write queue.
#. A gather tag is reused only after its response has entered the reorder
   buffer.
#. The core reset clears the release stations, the sequencer's registers,
   the crossbar's queues and its response registers together with the
   lanes. SRAM contents are garbage after a reset.
#. A bank's SRAM port serves the read in the ``gs_`` input register. The
   oldest queued write takes the port only in a cycle without such a read.
   An x from the finisher bypasses the queue only when the queue is empty
   and the port has no read in that cycle.
#. Each bank has a write queue of two entries in arrival order. At most one
   x write enters the x store a cycle, and the intake's ``LOAD_X`` gives way
   to the finisher.
#. A full write queue holds the finisher and the intake's ``LOAD_X`` until
   an entry leaves.
#. ``gs_write_wait`` is the registered state of a non-empty queue. The
   crossbar can register it once more on its side, but not twice.
#. The crossbar never grants a bank in four consecutive cycles while it
   sees ``gs_write_wait`` for that bank. Grants made before the signal
   rose count toward the four.
#. ``lv_done`` is formed from the queue's count after the current edge
   (the count less the write that leaves, plus the write that enters), so
   it is registered at the same edge as the last x write.

Findings
--------

Without a stall on a full write queue, the queue overflows at any depth.
Writes that reach one bank every cycle, while the crossbar grants that
bank three cycles in four, leave a single free cycle in four for them.
Rule 9 adds the stall.

The bound of four cycles holds for the oldest write of a bank only. A
write behind it waits up to four cycles more for each entry ahead.

The phrase "one cycle in every four" allows a reading in which the count
starts when ``gs_write_wait`` rises. Under that reading a write waits up
to six cycles, so rule 11 fixes the count.

One register on ``gs_write_wait`` in the crossbar keeps the bound, because
grants made before the signal rose already count. A second register lets a
write wait five cycles.

Counterexamples
---------------

Each broken rule below gives the error shown, and each trace is a case
for the testbench.

.. list-table::
   :header-rows: 1

   * - Model, fault
     - Broken rule
     - Error
     - Trace
   * - barrier 1
     - ``lv_done`` ignores the write queue
     - gather returned x from the wrong level
     - Lane 1 reports level 0 while its x write of row 0 waits in the
       queue. After the release, lane 0 gathers that row and reads
       garbage.
   * - barrier 2
     - loads pass a barrier
     - gather returned x from the wrong level
     - Lane 1 reaches operation 0's last barrier while its own gather of
       row 0 waits. Its intake writes operation 1's ``LOAD_X`` of row 0,
       and the gather returns the new value.
   * - barrier 3
     - release on the first ``lv_done``
     - release for a barrier the lane has not completed
     - Lane 0 completes level 0 first and the sequencer releases both
       lanes.
   * - barrier 4
     - reset misses the spine
     - an ``lv_release`` or ``lv_done`` that its receiver does not expect
     - The core reset strikes while a release or a done is on the spine.
       After the reset, the lane or the sequencer receives it with no
       barrier pending.
   * - barrier 5
     - a queued write waits for the release
     - deadlock
     - The lane waits for its queue to drain and the queue waits for the
       release.
   * - x store 1
     - ``lv_done`` from the registered queue count
     - ``lv_done`` later than the last write's edge
     - A barrier arrives with both queues empty, and ``lv_done`` rises one
       cycle late, so the release takes nine cycles.
   * - x store 2
     - ``lv_done`` when at most one write is left
     - ``lv_done`` before the writes are in the SRAM
     - A write to bank 0 is queued at the barrier's own edge, and
       ``lv_done`` rises while the write waits.
   * - x store 3
     - no stall on a full queue
     - write queue overflow
     - Bank 1 is granted on two edges while three writes to bank 1 arrive
       on consecutive edges.
   * - x store 4
     - ``gs_write_wait`` registered twice in the crossbar
     - local write waited more than four cycles
     - Bank 1 is granted on four edges in a row, from the edge before its
       write is queued.
   * - x store 5
     - the count of four starts when ``gs_write_wait`` rises
     - local write waited more than four cycles
     - As in x store 4, with the grants before the rise not counted.
   * - x store 6
     - an x from the finisher bypasses a queue that is not empty
     - x written while the SRAM port was in use
     - A write to bank 0 is queued, and at the next edge, while it takes
       the port, a second write to bank 0 goes straight to the SRAM.

Acknowledge and busy
--------------------

The AXI4-Lite block of release 1.2 sets ``BUSY`` from
``activity = request_q || core_busy_q || core_ack_q``. Both ``core_busy_q``
and ``core_ack_q`` sample the control's ``core_busy`` and ``core_ack`` at the
same ``clk_axi`` edge, so the ``core_ack_q`` term can be dropped exactly when
``core_ack`` implies ``core_busy`` in ``u_control`` at every ``clk`` edge
after a core reset. The check in ``formal/`` tries to prove that invariant
on the patched RTL, and a second proof checks the start and status rules of
*Norham-TRSV interface*, Clocks and resets, at the AXI ports. The invariant
holds while ``axi_rst_n`` stays high. With AXI resets allowed both proofs
fail, because an AXI reset can drop a start that the core has already taken
(see Finding). A change that keeps the start request through an AXI reset
passes both proofs and is release 1.3's fix (see Fix in release 1.3).

Design of the check
~~~~~~~~~~~~~~~~~~~

The check consists of two proofs, which share the lane rules of
``lane_rules.sv``.

#. The lane proof (``lane_rules.sby``) runs on the lane RTL. The
   accumulator, the finisher and the x store are cut, so their outputs take
   any value in every cycle, and so does every clock-gated register
   (``cut_register.sv``). The intake and the gather unit stay as they are.
   The proof asserts the lane's rule and assumes the sequencer's.
#. The tile proof (``ack_busy.sby``) runs on the tile RTL with every lane
   replaced by ``lane_model.sv``, whose ``lv_done`` and ``lv_last`` are free
   registers. The model assumes the lane's rule and asserts the sequencer's
   rule on each of the eight lanes, together with the checks of its task.

Each rule reads one side's output in the current cycle and otherwise only
registers, and the other side can always meet its own rule by holding its
output low. Therefore the first cycle in which either rule failed on the
real tile would contradict one of the two proofs, and together they cover
the tile with its real lanes.

The rules follow a lane's barrier gate, which has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - closed
     - by the lane's own reset, or by a release with ``lv_finish``
     - by ``cfg_start``
   * - open
     - by ``cfg_start``, or by a release without ``lv_finish``
     - by ``lv_done``
   * - waiting
     - by ``lv_done``
     - by a release

The rules are as follows.

* Lane. ``lv_done`` rises only while the gate is open, or while it waits
  and a release without finish arrives. Every port is seen through the
  lane's own input registers, so a report can follow ``cfg_start`` at the
  third edge at the earliest.
* Sequencer. ``lv_release`` comes only while the gate waits, and never in
  two consecutive cycles.

Both rules hold from the second edge after the lane's reset register has
taken ``rst_n`` low. The tile proof starts them only after the fourth edge,
because the reset chains hold any value for the first three.

The tile proof runs on one clock. Every register runs on ``clk``, and a
register divides it by 2 to form ``clk_axi``. The script turns each
register on ``clk_axi`` into one that takes its input only at the steps at
which ``clk_axi`` rises, which are every second ``clk`` edge and which
coincide with a ``clk`` edge. Every other tile input is free in every
cycle, ``scan_en`` included. The tile proof has five tasks.

.. list-table::
   :header-rows: 1

   * - Task
     - ``axi_rst_n``
     - Checks
   * - ``held``
     - high from the third edge on
     - the invariant
   * - ``cover``
     - high from the third edge on
     - a take, an operation's end, ``BUSY`` falling at the ninth edge
       after the take, and a second start
   * - ``ports``
     - free
     - the invariant
   * - ``promise``
     - low for the first ten edges, free afterwards
     - the port checks below
   * - ``reset_cover``
     - as ``promise``
     - a ``START`` answered OKAY at the edge that samples ``axi_rst_n`` low,
       then its take, a ``STATUS`` read that returns ``BUSY`` while the
       core is busy, and a second ``START`` answered SLVERR

The port checks apply from the fifteenth edge. The core is busy or holds
a start when ``core_busy`` or ``take`` is 1 at the ``clk_axi`` edge that
takes the read or the write.

.. list-table::
   :header-rows: 1

   * - Port check
     - Rule
   * - ``STATUS`` read while the core is busy or holds a start
     - returns ``BUSY`` = 1 and ``DONE`` = 0
   * - write of 1 to ``START`` while the core is busy or holds a start
     - is answered SLVERR
   * - ``STATUS`` read that returns ``DONE`` = 1
     - follows an operation that the core took after the last ``START``
       answered OKAY

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - ``clk_axi`` is ``clk`` divided by 2, with aligned rising edges
     - *Norham-TRSV interface*, Clocks and resets
   * - ``rst_n`` is low at the first ``clk`` edge, and free afterwards.
       The invariant is checked from the eighth edge on.
     - the claim itself (after a core reset)
   * - the lane rule, in the tile proof
     - proved by the lane proof
   * - the sequencer rule, in the lane proof
     - proved by the tile proof, on each lane
   * - ``held`` and ``cover`` only: ``axi_rst_n`` is high from the third
       edge on
     - none. *Norham-TRSV interface*, Clocks and resets, allows an AXI
       reset at any time.
   * - ``promise`` and ``reset_cover`` only: ``axi_rst_n`` is low for the
       first ten ``clk`` edges
     - *Norham-TRSV integration notes*, Resets, which holds both resets for
       at least eight edges of their own clocks at power-up

The abstractions only widen behaviour. Cut blocks and gated registers give
any value in every cycle, undriven nets and x do too, and the lane model
reports barriers at any time that the lane rule allows. In the ``promise``
task the four counter registers of the AXI4-Lite block are cut as well,
which keeps the stations out of the model. The RTL's own assertions are
left out of both proofs.

Running the check
~~~~~~~~~~~~~~~~~

Run ``make ack-busy-held`` in ``formal/`` for the proofs with
``axi_rst_n`` held high. It copies the RTL, which holds both ECOs' fixes,
under ``build/formal/ack_busy``, makes two broken copies from it, and runs the
steps below with sby on two jobs (``SBY_JOBS``) and a limit of 30 minutes
each (``PROOF_LIMIT``). A step passes only when sby ends with the result in
the table, so a time-out or an unknown result fails. ``make ack-busy-ports``
runs the two proofs with AXI resets and the reset cover on the RTL, where
they must pass, and the two proofs on a copy with release 1.3's fix taken
back out (``patch -R`` of ``eco/1_3/rtl.patch``), whose register block is
release 1.2's, where they must fail. ``make ack-busy`` runs both
targets.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Expected
     - Result
     - Run time
   * - ``lane_rules``
     - ``ack-busy-held``
     - pass
     - ``DONE (PASS, rc=0)``
     - 3 s
   * - ``lane_cover``
     - ``ack-busy-held``
     - reached
     - both reached at step 10
     - 8 s
   * - ``lane_open_gate``, on a lane whose gate stays open after a finish
     - ``ack-busy-held``
     - fail
     - ``DONE (FAIL, rc=2)``, step 11
     - 5 s
   * - ``ack_busy_held``, k-induction at depth 30
     - ``ack-busy-held``
     - pass
     - ``successful proof by k-induction``
     - 8 s
   * - ``ack_busy_cover``
     - ``ack-busy-held``
     - reached
     - steps 18, 26, 27 and 33
     - 16 s
   * - ``ack_busy_early_end``, as ``ack_busy_held`` on a sequencer that
       ends an operation at ``start_q``
     - ``ack-busy-held``
     - fail
     - ``DONE (FAIL, rc=2)``, invariant fails at step 21
     - 9 s
   * - ``ack_busy_ports``, k-induction at depth 32
     - ``ack-busy-ports``
     - pass
     - ``DONE (PASS, rc=0)``
     - 12 s
   * - ``ack_busy_promise``, k-induction at depth 32
     - ``ack-busy-ports``
     - pass
     - ``DONE (PASS, rc=0)``
     - 27 s
   * - ``ack_busy_reset_cover``
     - ``ack-busy-ports``
     - reached
     - ``DONE (PASS, rc=0)``
     - 18 s
   * - ``release_1_2_ports``, on release 1.2's RTL
     - ``ack-busy-ports``
     - fail
     - ``DONE (FAIL, rc=2)``, a take while busy at step 23
     - 11 s
   * - ``release_1_2_promise``, on release 1.2's RTL
     - ``ack-busy-ports``
     - fail
     - ``DONE (FAIL, rc=2)``, ``BUSY`` read as 0 at step 22
     - 70 s

Run times were taken with two jobs on the project's build machine, beside
other jobs. ``make ack-busy-ports`` takes about two and a half minutes.

The tile proofs are inductive only with about forty further assertions in
``ack_busy.sv``, which they prove with their checks. They count the
barriers that each lane has reported and that the sequencer has not yet
released, follow the release with its finish along the spine to the lanes,
and tie the time since the last start and the idle time of ``core_busy`` to
that count. An operation ends at the ninth ``clk`` edge after the take at
the earliest, and ``core_ack`` falls by the sixth, as the design review
argued. On the release, the first of them to fail in ``ack_busy_ports`` is
that a take comes only after six idle cycles, because the second start is
taken while the core is busy. The ``promise`` task adds five more on the
block. Its copy of the halves of a write must match the block's own,
``core_busy`` must be covered by ``request_q`` or ``activity_q`` and must
keep ``DONE`` at 0, and ``DONE`` must follow an operation that ran. It runs smtbmc with ``--keep-going``, so that the port
check is reported after the block's assertions that fail first (step 20).

The lane proof uses pdr with its anytime schedule turned off (``-- -l`` in
the engine line). With that schedule it took 9 s in one run and more than
30 minutes in another on the same model. On the tile with every input free,
pdr gave no answer within 15 minutes on the proposed fix, so the tile tasks
use k-induction alone.

The equivalence checker could not serve here. Its job file holds inputs
constant but cannot constrain them, and it takes both clocks as free. On
the mutant against the patched tile it gave no answer within its budget
(*Tools*, Files).

Finding
~~~~~~~

With ``axi_rst_n`` free, the invariant fails. A one-cycle AXI reset that is
sampled at the edge that takes a ``START`` lets the block clear its request
after the core has taken it but before ``core_busy_q`` and ``core_ack_q``
show it. ``activity_q`` then falls for one ``clk_axi`` cycle, ``BUSY`` reads
0 and ``DONE`` is set while the core runs, and a second ``START`` in that
cycle is answered OKAY and taken. If every lane holds a ``LEVEL_END`` with
last = 1 before the first start, the first operation ends while the core
still acknowledges the second start. In the table, W is the ``clk_axi``
edge that takes the first ``START``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - W
     - ``START`` taken with OKAY. The same edge samples ``axi_rst_n`` low.
   * - W+2
     - The core takes the start (``core_ack`` and ``core_busy`` rise). The
       AXI reset clears ``request_q``.
   * - W+4
     - ``core_ack`` falls. ``activity_q`` takes the activity of the cycle
       before, which no longer holds the request, so ``BUSY`` reads 0 and
       ``DONE`` is set.
   * - W+6
     - A second ``START`` is taken with OKAY.
   * - W+8
     - The core takes it, and ``core_ack`` rises.
   * - W+11
     - The first operation's end clears ``core_busy``, while ``core_ack``
       stays high for three more cycles.

The same sequence on the full tile RTL, with all eight lanes, in the
simulator gives ``core_ack`` high and ``core_busy`` low at W+11 to W+13.
There the mutant without ``core_ack_q`` is seen at the port: a ``STATUS``
read returns ``BUSY`` (1) at W+17 in the patched RTL and ``DONE`` (2) in
the mutant. The ``core_ack_q`` term is therefore not redundant, and
*Norham-TRSV interface*, Clocks and resets, which says that ``BUSY`` shows
the core's activity after an AXI reset ends, is not met at W+4. The RTL
and the patch are unchanged.

Fix in release 1.3
~~~~~~~~~~~~~~~~~~

Release 1.3 lets the AXI reset clear ``request_q`` only as the running
block does, when ``core_ack_q`` or ``core_reset_q`` is seen
(``eco/1_3/rtl.patch``).

.. code-block:: diff

   --- rtl/tile/trsv_axi_regs.sv, patched with the ECO
   +++ release 1.3
   @@ -198,7 +198,7 @@
          mode_q <= 1'b0;
          irq_enable_q <= 1'b0;
          error_irq_enable_q <= 1'b0;
   -      request_q <= 1'b0;
   +      request_q <= request_q && !core_ack_q && !core_reset_q;
          done_q <= 1'b0;
          refused_q <= 1'b0;
          irq <= 1'b0;

A start that the block took at the edge that samples the AXI reset then
runs, and ``BUSY`` shows it from the end of the reset. The other reset
rules are unchanged, because no other register's next state changes and
``request_q`` is still cleared by a core reset, with or without an AXI
reset. ``request_q`` keeps an unknown power-up or scan value until the
core reset, which clears it while the control is still in reset. Until
then ``BUSY`` and the answer to ``START`` are unknown in any case, because
``core_busy_q``, ``core_ack_q``, ``core_reset_q`` and ``activity_q`` have no
reset, so the change depends on no more than the rule that both resets
are applied at power-up and after shift. The change adds no flop and at
most one gate in the design. The ECO adds one inverter and one AO31 that
ORs the old next state with ``request_q`` AND NOT ``core_ack_q`` AND NOT
``core_reset_q`` (*Norham-TRSV AXI reset ECO*). Two other changes were
tried on scratch copies with the same proofs.

.. list-table::
   :header-rows: 1

   * - Change to ``trsv_axi_regs.sv``
     - Cost
     - ``ports``
     - ``promise``
   * - none (release 1.2)
     -
     - fail, step 23, 10 s
     - fail, step 22, 55 s
   * - keep ``request_q`` through the AXI reset (release 1.3)
     - no flop, at most one gate
     - pass, 8 s
     - pass, 15 s
   * - add ``request_q`` delayed by one ``clk_axi`` cycle to ``activity``
     - one flop and one gate
     - pass, 10 s
     - pass, 22 s
   * - gate ``start_request`` with the block's reset, so that the core
       never sees a start taken at the edge that samples the reset
     - one gate
     - pass, 9 s
     - fail, step 22, 21 s

The third change answers the start OKAY, never runs it and then sets
``DONE``, so the last port check fails. The second holds ``BUSY`` as well
but costs a flop. The runs of release 1.3's RTL are in the table under
Running the check.

In the simulator, on the full tile RTL with the change and the sequence of
Finding, the second ``START`` is answered SLVERR, ``core_ack`` never stands
without ``core_busy``, and ``BUSY`` reads 1 until the operation ends, when
``DONE`` is set as usual. The testbench's reset tests were not run on the
change.
