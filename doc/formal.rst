Norham-TRSV protocol models
===========================

Two Murphi models in ``formal/`` check the level barrier and the ordering
of reads and writes in the x store. The barrier model works at the level of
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
