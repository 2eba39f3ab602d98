Norham-TRSV interface
=====================

Norham-TRSV is one tile of an iterative-solver accelerator. It runs the
sparse lower-triangular solve and the sparse matrix-vector product (SpMV)
on a subdomain of 512 x ``LANES`` unknowns in FP64. ``LANES`` is 8 in this
release, so the tile serves 4,096 unknowns. This document gives what you
see at the tile's ports and registers, and the lane's ports, fully enough
to build a testbench from. The plan, floorplan and clocking are in
*Norham-TRSV specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.176 ns (850 MHz)
     - tile port ``clk``
   * - ``clk_axi``
     - 2.352 ns (425 MHz)
     - tile port ``clk_axi``, ``clk`` divided by 2 outside the tile
   * - scan shift
     - 10 ns
     - both clock ports, ``scan_en`` high

The two functional clocks are synchronous. Their rising edges must be
aligned at the tile's pins, and every transfer between them is timed as a
single-cycle path of the faster clock. Every crossing is registered on
the receiving side. There is no asynchronous input.

Both resets are synchronous and active low. ``rst_n`` is sampled on
``clk`` and ``axi_rst_n`` on ``clk_axi``. Every output is known and every
valid and ready is low from the eighth edge of its clock after its reset
is first sampled low, and stays so while that reset is held. The
exception is ``scan_out``, which follows the last flop of its chain. Scan
flops have no reset, so in a four-state simulation of the netlist
``scan_out`` is unknown until that flop is first written. It carries no
function outside shift mode.

Core reset alone (``rst_n`` low)
   The tile registers ``rst_n`` at its west end, stretches it, and sends
   it to the top's core logic and to every lane with the same depth. The
   stream ports take no beat and send no result from the 5th edge after
   the edge that first samples ``rst_n`` low until at least the 8th edge
   after the edge that first samples it high again, so that every lane
   and every top unit is in reset together for at least 8 cycles, however
   short the pulse at the pin. A beat taken in the cycles before the reset
   reaches the port is discarded with everything else in flight. This
   rule is the core reset's, and the 8-edge rule for outputs in general
   applies to the AXI reset. While the core is in
   reset ``nz_ready`` and ``res_valid`` are low, every beat and result in
   flight is discarded (level done and release pulses on the spine too),
   and the sticky error bits and counters of the core are cleared. The AXI4-Lite block keeps its registers, shows
   ``STATUS.CORE_RESET`` = 1, clears ``STATUS.BUSY`` and any start that the
   core has not yet taken, and answers a write of ``START`` with SLVERR.
   ``nz_ready`` first rises in the cycle after ``STATUS.CORE_RESET`` would
   read 0 from the core side, and a beat is never taken at the edge at
   which the logic behind it enters or leaves reset.

AXI reset alone (``axi_rst_n`` low)
   The AXI4-Lite port accepts nothing (``axi_awready``, ``axi_wready``,
   ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low), and its
   registers return to their reset values. A running operation goes on
   with the configuration that it latched at its start and ends normally,
   and so does a start that the block took before the reset and the core
   has not yet taken. After the AXI reset ends, ``STATUS.BUSY`` shows the
   core's activity and ``STATUS.DONE`` is 0 until the running operation
   ends, when it is set as usual. An operation that ends while the AXI
   reset is in effect leaves ``DONE`` at 0. A core reset clears ``BUSY``
   and never sets ``DONE``. Registers, AXI reset and a start, gives each case edge
   by edge.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4-Lite clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset
   * - ``axi_rst_n``
     - in
     - 1
     - ``clk_axi``
     - AXI4-Lite reset
   * - ``nz_valid``
     - in
     - LANES
     - ``clk``
     - one stream a lane, bit i for lane i
   * - ``nz_ready``
     - out
     - LANES
     - ``clk``
     -
   * - ``nz_data``
     - in
     - 96 x LANES
     - ``clk``
     - lane i in bits 96i+95 to 96i
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result stream
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``res_data``
     - out
     - 160
     - ``clk``
     - two result slots
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_axi``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_axi``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_axi``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``clk_axi``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_axi``
     - read data
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - level-sensitive interrupt on done or on error (Registers, Interrupt)
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     -
     - chains 0 to 31 are the lanes' (lane i has 4i to 4i+3), 32 to 34
       the top's on ``clk``, 35 the top's on ``clk_axi``

The AXI4-Lite port has no ``AxPROT`` signals, because the tile gives every
access the same treatment. The scan ports are present in the RTL. Each
lane chain passes through one ``clk`` register at the west end on its way
in and one on its way out, so that the scan ports meet their functional
budget, and these registers are stages of that chain in shift mode. The
top's own chains 32 to 35 are tied low in the RTL and stitched after
placement.

``scan_en`` is timed as a multicycle path of eight ``clk`` cycles for
setup and seven for hold. Keep it stable for at least eight ``clk`` cycles
between changes, and make the first shift or capture edge that relies on
a new value the eighth rising edge of ``clk`` after the change or later.
The scan testbench asserts this rule.

Nonzero streams
---------------

Each lane has its own valid/ready stream. A beat is taken at a rising edge
of ``clk`` at which ``nz_valid`` and ``nz_ready`` are both high. A beat has
96 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - value, FP64
   * - 79:64
     - column. Bits 11:0 are the global row of the x value; bits 15:12
       must be 0
   * - 88:80
     - local row of the receiving lane
   * - 91:89
     - kind
   * - 92
     - last, in ``LEVEL_END`` only: this barrier ends the operation
   * - 95:93
     - reserved, must be 0

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Fields used
     - Effect
   * - ``NZ``
     - 0
     - value, column, row
     - adds value x x[column] to the row (SpMV), or subtracts it (solve)
   * - ``NZ_LAST``
     - 1
     - value, column, row
     - as ``NZ``, then closes the row
   * - ``ROW_EMPTY``
     - 2
     - row
     - closes the row with no further term
   * - ``LOAD_B``
     - 3
     - value, row
     - b of the row; must be followed at once by ``LOAD_DINV`` of the same
       row
   * - ``LOAD_DINV``
     - 4
     - value, row
     - 1/d of the row; writes b and 1/d together
   * - ``LOAD_X``
     - 5
     - value, row
     - writes x of the lane's local row
   * - ``LEVEL_END``
     - 6
     - last
     - barrier
   * - reserved
     - 7
     -
     - malformed

A field that the kind does not use is ignored, except bits 95:92.

Global row g belongs to lane g mod ``LANES`` as local row g div
``LANES``. The column of a nonzero names a global row, so the x value is
fetched from lane (column mod ``LANES``), local row (column div
``LANES``). A local row's bit 0 selects its bank in the x store and in the
b/1/d store, and bits 8:1 the word.

A row is open from its first ``NZ`` or ``NZ_LAST`` to its ``NZ_LAST`` or
``ROW_EMPTY``. A ``ROW_EMPTY`` for a row that is not open produces its
result at once. A lane keeps at most eight rows open, and the workloads
interleave exactly eight. Within a row, terms are added in stream order.
Loads take effect in stream order too, after every term ahead of them.
A beat of any kind between ``LOAD_B`` and ``LOAD_DINV``, a dropped one
included, breaks the pair. An ``NZ_LAST`` that would open a ninth row is
dropped like any other beat that would. A gather of an x that is written
in the same level, by ``LOAD_X`` or by the finisher, returns either the
old or the new value, and which one is free, so a stream must put a
barrier between the write and the gather. Likewise, b and 1/d of a row
that is open may be reloaded, but whether the row's result uses the old
or the new b, and the old or the new 1/d, each on its own, is free. The SRAMs keep their contents
through a core reset, but an operation cut short by the reset may have
written some of them.
b, 1/d and x are undefined after a reset until they are loaded or
written, and so is a result that reads them.

Operations and barriers
~~~~~~~~~~~~~~~~~~~~~~~

An operation is started by a write of ``START`` and ends at a
``LEVEL_END`` with last = 1, which every lane's stream must carry at the
same barrier. Until the start, and again after the last barrier is
released, each lane holds the beats behind it in its intake and takes
nothing more than its buffer holds, so the beats of the next operation
wait for its start and run with its mode.

A ``LEVEL_END`` is a barrier. A lane completes it when every beat ahead of
it has taken effect: every product is in its row, every row's result has
been formed, and every x write (from the finisher or from ``LOAD_X``) is in
its SRAM. When every lane has completed barrier k, the level sequencer
releases barrier k to all lanes in the same cycle. No gather and no load
behind a barrier takes effect before its release. A solve uses one barrier
after each level, and SpMV one after its ``LOAD_X`` beats. If the lanes
disagree on the last bit of a barrier, the barrier is taken as the last
one and ``ERROR.LAST_MISMATCH`` is set. Beats behind it then wait for
the next start in every lane and run in the next operation, with its
mode. A lane whose barrier carried last = 0 may take some of them into its
intake before the release, and the errors that it flags for them fall in
the ending operation. How many beats a lane takes so depends on timing,
so ``ERROR`` bits 6:0 and the counters of the ending operation and of the
next one are not defined, while ``LAST_MISMATCH`` and every result are.

Malformed beats
~~~~~~~~~~~~~~~

A malformed beat sets a sticky error bit and never stops the lane. A beat
sets every bit that applies to it, also when it is dropped.

.. list-table::
   :header-rows: 1

   * - Case
     - Bit
     - Outcome
   * - reserved kind, reserved bits set, or last = 1 on a kind other than
       ``LEVEL_END``
     - ``BAD_KIND``
     - an ``NZ`` or ``NZ_LAST`` passes on as a malformed nonzero and its
       row still opens and closes, a ``LEVEL_END`` still takes effect as a
       barrier with its last bit, and any other beat is dropped, so that a
       dropped ``LOAD_DINV`` leaves its ``LOAD_B`` unpaired
   * - an ``NZ`` or ``NZ_LAST`` with column bits 15:12 not 0, or with a
       column of at least 512 x ``LANES``
     - ``BAD_COLUMN``
     - ``NZ`` or ``NZ_LAST`` passes on with no gather and adds -0 to its
       row, which leaves the sum unchanged. The row still opens and closes
   * - ``LOAD_B`` not followed at once by ``LOAD_DINV`` of the same row, or
       ``LOAD_DINV`` without it
     - ``BAD_PAIR``
     - both beats of a broken pair are dropped; a beat that breaks the pair
       is then taken on its own
   * - a beat that would open a ninth row
     - ``ROW_LIMIT``
     - dropped
   * - a ``LEVEL_END`` while rows are open
     - ``ROW_OPEN``
     - each open row is closed as by ``ROW_EMPTY`` and gives its result,
       then the barrier takes effect. The results of these rows follow
       every earlier result of the lane, in a free order among themselves

Result stream
-------------

A beat is taken at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. ``res_valid`` is high only when slot 0 is
valid. Slot 0 is in bits 79:0 and slot 1 in bits 159:80.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 63:0
     - value, FP64
   * - 75:64
     - global row
   * - 76
     - valid
   * - 77
     - kind: 0 for y (SpMV), 1 for x (solve)
   * - 79:78
     - 0

Results of one lane keep their order. The order between lanes is free,
and so is the slot that a result takes. An invalid slot has all bits 0.

Numerics
--------

Arithmetic is IEEE 754 binary64, round to nearest even, with these
exceptions.

* A subnormal operand is taken as a zero of the same sign.
* A finite result is rounded to 53 significant bits with an unbounded
  exponent. If the rounded magnitude is below 2^-1022 the result is a zero
  with the exact result's sign, and no flag is set. If it is 2^1024 or
  more the result is an infinity of that sign and ``OVERFLOW`` is set.
* A NaN operand gives the canonical quiet NaN 0x7FF8000000000000 with no
  flag. 0 x infinity and infinity - infinity give the canonical NaN and
  set ``INVALID``.
* An exact zero sum is +0, unless both operands are -0.

For a row with terms v_k x x[c_k] in stream order, and b, 1/d from its
loads:

* SpMV: s = +0, then s = s + p_k for each product p_k = v_k x x[c_k]; the
  result y = s.
* Solve: s = b, then s = s + (-p_k) for each product, where -p_k is p_k
  with its sign bit inverted (a NaN product stays the canonical NaN); the
  result x = s x (1/d). The finisher writes x to the lane's x store and
  sends it out.
* A malformed nonzero adds -0, in either mode.

Registers
---------

A register reads v from edge N when it holds v after edge N, so a read
taken at edge N+1 or later returns v. The AXI4-Lite block decodes bits
11:2 of the address. Bits 1:0 must be 0,
and an unaligned or unmapped access gets SLVERR with read data 0 and no
effect. A write takes effect only on the bytes that ``axi_wstrb`` enables.
The block takes one write and one read at a time. A write takes effect in
the cycle in which both its address and data have been taken, and when a
read and a write are taken in the same cycle the read sees the value from
before the write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0 ``MODE`` (1 solve, 0 SpMV), 1 ``IRQ_EN``, 2 ``ERR_IRQ_EN``; reset 0
   * - 0x004
     - ``START``
     - W
     - writing 1 to bit 0 starts an operation; reads 0
   * - 0x008
     - ``STATUS``
     - RO, bit 1 W1C
     - 0 ``BUSY``, 1 ``DONE``, 2 ``CORE_RESET``
   * - 0x00C
     - ``ERROR``
     - RO, bit 8 W1C
     - 0 ``BAD_KIND``, 1 ``BAD_COLUMN``, 2 ``BAD_PAIR``, 3 ``ROW_LIMIT``,
       4 ``ROW_OPEN``, 5 ``INVALID``, 6 ``OVERFLOW``, 7 ``LAST_MISMATCH``,
       8 ``START_REFUSED``
   * - 0x010
     - ``NNZ_COUNT``
     - RO
     - ``NZ`` and ``NZ_LAST`` beats taken since the last start
   * - 0x014
     - ``RESULT_COUNT``
     - RO
     - results sent since the last start
   * - 0x018
     - ``CYCLE_COUNT``
     - RO
     - ``clk`` cycles from the last start to its operation's end
   * - 0x01C
     - ``LEVEL_COUNT``
     - RO
     - barriers released since the last start
   * - 0x020
     - ``CONFIG``
     - RO
     - 3:0 ``LANES``

Start and status
~~~~~~~~~~~~~~~~

A write of 1 to ``START`` bit 0 while ``STATUS.BUSY`` and
``STATUS.CORE_RESET`` are 0 is answered OKAY. In the cycle in which it is
taken, ``DONE`` is cleared and ``BUSY`` is set, so a status read that
follows the write response sees the new operation. The start is held as a
request until the core takes it. The core then clears its error bits and
counters and starts the lanes. The operation runs in the mode that
``CTRL.MODE`` holds when its ``START`` write takes effect. ``BUSY`` stays
set until the operation's last barrier has been released and the core's
acknowledgement of the start has been withdrawn, and ``DONE``
is set in the cycle in which ``BUSY`` falls. A write that clears ``DONE``
at the edge at which ``DONE`` is set leaves it set. A write of 1 to ``START``
while ``BUSY`` or ``CORE_RESET`` is 1 gets SLVERR, sets
``ERROR.START_REFUSED`` (which can raise ``irq``, see Interrupt) and changes
nothing else. A write of 0 to
``START`` bit 0 is answered OKAY and does nothing.

Bits that the table does not list read 0. A write to a read-only
register is answered OKAY and has no effect. ``NNZ_COUNT`` counts the
beats taken at the ``nz_`` ports from the cycle in which the core takes
the start to the end of the operation, so it can include beats of the
next operation that the stations take early.

``ERROR`` bits 7:0 are the core's sticky bits of the running or last
operation, seen through one register on each clock (Interrupt gives when). ``NNZ_COUNT``,
``RESULT_COUNT``, ``CYCLE_COUNT`` and ``LEVEL_COUNT`` are the core's
counters, equally late, and stop at their maximum.

AXI reset and a start
~~~~~~~~~~~~~~~~~~~~~

This section holds from release 1.3. Count ``clk_axi`` edges from E, the
edge that first samples ``axi_rst_n`` low, to H, the first edge after E
that samples it high. A pulse of one cycle has H = E+1. The block
registers ``axi_rst_n`` once, so its registers take their reset values at
the edges E+1 to H, and it works normally again from H+1. A write or
read offered at H is taken at H+1. W is the edge
that takes a write of 1 to ``START``, at which ``axi_bvalid`` rises with
the response.

* Writes that are never taken. ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` are low between E and H, so no write or read completes at
  the edges E+1 to H. A write half taken at or before E whose other half
  was not also taken by E is discarded at E+1, with the write response or
  read data that is still waiting. The AXI master and the interconnect
  must be reset with ``axi_rst_n``, so that no lone half of a write is sent
  after the reset, because the block would pair it with the other half of
  the next write. Send such a ``START`` again after the reset, both halves.
  ``axi_bvalid`` rises at E for a write taken at E and falls at E+1 whether
  or not ``axi_bready`` was high, so a master that is reset with the block
  may never see the response of a ``START`` taken at E. To tell whether
  that start ran, read ``CYCLE_COUNT`` and ``LEVEL_COUNT`` after the reset:
  the core clears them when it takes a start, and the AXI reset keeps
  them. Do not write ``START`` again only because its response was lost,
  since a second start runs the next operation's beats.
* A ``START`` taken at W = E or earlier with OKAY. The block holds the start
  as a request until the core takes it, and the AXI reset does not clear
  that request, however long it lasts. Only the core's acknowledgement or
  a core reset clears it, as outside the AXI reset. The core therefore
  runs the start exactly once, whether the reset falls before, at or after
  the edge at which the core takes it.
* From H+1. ``STATUS.BUSY`` reads 1 while the core holds or runs that
  start, and ``STATUS.DONE`` reads 0 (the reset cleared it). ``DONE`` is
  set at the edge at which ``BUSY`` falls, if that edge is H+1 or later.
  An operation whose ``BUSY`` would have fallen at an edge up to H leaves
  ``BUSY`` and ``DONE`` both at 0, and its end is not reported. A write of 1
  to ``START`` while ``BUSY`` reads 1 is answered SLVERR, sets
  ``ERROR.START_REFUSED`` and does not start the core.
* ``irq``. The reset clears ``CTRL.IRQ_EN``, ``CTRL.ERR_IRQ_EN``, ``DONE``,
  ``START_REFUSED`` and ``irq`` at E+1, so ``irq`` is low from E+1 and stays
  low until a write from H+1 on sets an enable, as under Interrupt.
* A ``START`` answered SLVERR at W = E, because ``BUSY`` or ``CORE_RESET``
  read 1, leaves ``START_REFUSED`` set for one cycle only. The reset clears
  it at E+1, so it never reads 1 and ``irq`` does not rise for it.
* With a core reset. A core reset that the block sees (``CORE_RESET`` reads
  1) at any edge before the core has taken the request clears the request,
  inside the AXI reset as outside it, and the start is discarded with no
  ``DONE`` (Start and status). ``BUSY`` reads 0 while ``CORE_RESET`` reads 1.
* Scan shift and power-up. The AXI reset keeps the request register's
  value, so after power-up or scan shift the request is not defined until
  the block has seen a core reset. Apply both resets after scan shift, as
  at power-up. An AXI reset alone after scan shift can leave a request that
  the core then takes. Release 1.2's core could take such a request too,
  before its AXI reset cleared it, since both resets act after the first
  edges.

Before release 1.3 the AXI reset cleared the request at E+1. A ``START``
taken at W = E then ran in the core while ``BUSY`` read 0 and ``DONE`` read
1, and a second ``START`` was taken while the core was busy.

Interrupt
~~~~~~~~~

``irq`` is a register on ``clk_axi``. At each rising edge it takes

    (``STATUS.DONE`` and ``CTRL.IRQ_EN``) or (any bit of ``ERROR`` set and
    ``CTRL.ERR_IRQ_EN``)

from the values that the registers read before that edge. It therefore
rises and falls one ``clk_axi`` cycle after the register bits that it
follows, and never glitches. Any bit of ``ERROR`` means bits 8:0,
``START_REFUSED`` included. ``ERR_IRQ_EN`` is read-write with reset 0. With
it at 0, ``irq`` is the done interrupt of release 1.1. The interrupt is
level-sensitive, so it stays high while its cause stays set, and you clear
it by clearing the cause or the enable. With both enables set, read
``STATUS`` and ``ERROR`` to tell the causes apart.

Software written for release 1.1 must write 0 to ``CTRL`` bit 2, which
that release ignored. A write of all ones to ``CTRL`` now enables the error
interrupt as well.

In the table, ``ERR_IRQ_EN`` is set and ``DONE`` and ``IRQ_EN`` do not hold
``irq`` high. W is the ``clk_axi`` edge at which a write takes effect,
which is the edge at which ``axi_bvalid`` rises with its response.

.. list-table::
   :header-rows: 1

   * - Event
     - ``ERROR``
     - ``irq``
   * - a malformed beat, or an ``INVALID`` or ``OVERFLOW`` result
     - The bit reads 1 at the latest in the cycle in which ``DONE`` is set
       at the end of the operation. How soon after the beat reaches the port
       depends on the lane's intake, since the lane flags a beat when it
       decodes it.
     - rises one cycle after the bit first reads 1, and the operation runs
       on as before
   * - ``LAST_MISMATCH``
     - Bit 7 reads 1 at the latest when ``DONE`` is set. Bits 6:0 of this
       operation and of the next are not defined (Operations and barriers).
     - rises one cycle after bit 7 first reads 1 and stays high until bit 7
       is cleared, whatever bits 6:0 read. In the next operation it follows
       bits 6:0 as they read, which are not defined.
   * - a write of 1 to ``START`` while ``BUSY`` or ``CORE_RESET`` reads 1
     - ``START_REFUSED`` is set at W, the edge at which ``axi_bvalid`` rises
       with SLVERR.
     - rises at the edge after W
   * - a write of 1 to ``ERROR`` bit 8 (byte lane 1)
     - ``START_REFUSED`` is cleared at W. The block takes one write at a
       time, so no refused start can set it in the same cycle.
     - falls at the edge after W, unless another bit of ``ERROR`` is set or
       ``DONE`` and ``IRQ_EN`` are
   * - a write of 1 to ``START`` that is answered OKAY
     - The core clears bits 7:0 when it takes the start. Bit 7 reads 0
       from the fourth edge after W and bits 6:0 from the fifth. A bit that
       the new operation sets in its first cycles can keep ``ERROR`` at 1
       throughout. ``START_REFUSED`` is kept.
     - falls at the sixth edge after W where any of bits 6:0 was set, and
       at the fifth where bit 7 alone was, unless ``START_REFUSED`` is set
       or the new operation has already set a bit. Until then it still
       shows the last operation's errors, so read ``ERROR`` before you write
       ``START`` and do not take ``irq`` in those six cycles as a new error.
   * - a write to ``CTRL`` that sets or clears ``ERR_IRQ_EN``
     - unchanged
     - follows at the edge after W

Each reset alone:

* AXI reset (``axi_rst_n`` low). The block registers ``axi_rst_n`` once
  before it uses it. ``CTRL`` (with ``ERR_IRQ_EN``), ``DONE``,
  ``START_REFUSED`` and ``irq`` are 0 from the edge after the one that
  first samples ``axi_rst_n`` low, a pulse of one cycle included, and stay
  0 until the edge after the one that first samples it high again. The
  core's bits 7:0 are not cleared, and ``ERROR`` reads them again after the
  reset. ``irq`` stays low until a write sets ``IRQ_EN`` or ``ERR_IRQ_EN``.
  A write that sets ``ERR_IRQ_EN`` while bits 7:0 are still set raises it
  at the edge after W.
* Core reset (``rst_n`` low). Count ``clk`` edges from P0, the edge that
  first samples ``rst_n`` low. The AXI4-Lite block keeps ``CTRL``,
  ``DONE`` and ``START_REFUSED``. The core clears bits 7:0 at P5, so
  ``ERROR`` reads them 0 from P7 at the latest, and ``irq`` falls by P9,
  unless ``START_REFUSED`` is set or ``DONE`` and ``IRQ_EN`` are. A lane
  error raised in the last cycles before the reset reaches the core may
  read 1 for only one or two ``clk_axi`` cycles, or not at all, so ``irq``
  may pulse briefly then, and it is low by P9 in every case. A write of 1
  to ``START`` is refused, sets ``START_REFUSED`` and raises ``irq`` only
  once ``CORE_RESET`` reads 1, which is from P6 where P0 is a ``clk_axi``
  edge and from P5 otherwise. A start taken at an edge up to P6 or P5 is
  answered OKAY and discarded with no ``DONE`` and no ``START_REFUSED``.

The first access after a reset is like any other. After an AXI reset, a
write of ``CTRL`` that the block takes in the first cycle in which it
accepts again sets ``ERR_IRQ_EN`` at that edge, and a read in that cycle
returns the reset value. A core reset does not stop the block, which keeps
``CTRL``. Scan shift passes through the ``ERR_IRQ_EN`` flop and the core's
error bits like every other flop, so after shift ``irq`` is not defined
until both resets have been applied.

Throughput
----------

Throughput counts ``NZ`` and ``NZ_LAST`` beats, from the first such beat
taken to the last result sent. With columns spread evenly over the lanes
(every column drawn uniformly at random over the x of all lanes, and a
level's rows anywhere in the lanes), SpMV reaches at least 0.75 x
``LANES`` nonzeros a cycle with more than three nonzeros a row, and a solve at least 0.5 x ``LANES`` with levels of
8 x ``LANES`` rows or more and six or more nonzeros a row. These are
goals of the design, measured by the testbench's workloads and held by
the sign-off configuration, and a run that falls short of one does not
fail the testbench. Both figures
assume that each lane's stream interleaves its open rows in turn, so that
a row's terms are at least four beats apart. A term that follows its
row's previous term more closely waits for that term's sum.

Lane ports
----------

The lane is hardened once and placed ``LANES`` times. It has no parameter
that differs between instances, and it does not know its own index. All
ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - the core reset, registered and stretched by the top
   * - ``nz_valid``, ``nz_ready``, ``nz_data``
     - in, out, in
     - 1, 1, 96
     - nonzero stream
   * - ``gq_valid``
     - out
     - 1
     - gather request, registered
   * - ``gq_lane``
     - out
     - 3
     - target lane
   * - ``gq_bank``
     - out
     - 1
     - target bank
   * - ``gq_addr``
     - out
     - 8
     - target word
   * - ``gq_tag``
     - out
     - 4
     - tag, returned with the response
   * - ``gq_credit``
     - in
     - 1
     - one entry of the lane's crossbar queue was freed; the lane starts
       with 8 credits
   * - ``gs_valid``
     - in
     - 2
     - read request to bank b (bit b), from the crossbar
   * - ``gs_addr``
     - in
     - 16
     - bank b's word in bits 8b+7 to 8b
   * - ``gs_data``
     - out
     - 128
     - bank b's read data in bits 64b+63 to 64b, registered
   * - ``gs_write_wait``
     - out
     - 2
     - bank b has a local write waiting, registered
   * - ``gr_valid``, ``gr_tag``, ``gr_data``
     - in, in, in
     - 1, 4, 64
     - gather response
   * - ``lv_done``
     - out
     - 1
     - one-cycle pulse: the lane completed a barrier
   * - ``lv_last``
     - out
     - 1
     - with ``lv_done``: that barrier had last = 1
   * - ``lv_release``
     - in
     - 1
     - one-cycle pulse: the oldest unreleased barrier is released
   * - ``lv_finish``
     - in
     - 1
     - with ``lv_release``: the operation has ended
   * - ``rs_valid``, ``rs_ready``, ``rs_data``
     - out, in, out
     - 1, 1, 74
     - result: value in 63:0, local row in 72:64, kind in 73
   * - ``cfg_start``
     - in
     - 1
     - one-cycle pulse: an operation starts
   * - ``cfg_mode``
     - in
     - 1
     - 1 solve, 0 SpMV; latched with ``cfg_start``
   * - ``st_error``
     - out
     - 7
     - sticky ``ERROR`` bits 6:0, cleared by ``cfg_start`` and reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Gather round trip
~~~~~~~~~~~~~~~~~

Every request takes the same number of cycles from one lane to any bank
and back, so that a lane receives at most one response a cycle. Counting
from the edge at which a request is registered at the ``gq_`` port (cycle
0), with no conflict:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - request registered at the source lane's ``gq_`` port
   * - 1
     - crossbar input queue
   * - 2
     - grant, request registered toward the target
   * - 3
     - target lane's ``gs_`` input register
   * - 4
     - SRAM read
   * - 5
     - read data registered at the target's ``gs_data``
   * - 6
     - crossbar response register
   * - 7
     - response registered toward the source
   * - 8
     - source lane's ``gr_`` input register
   * - 9
     - data in the reorder buffer

The crossbar offers the two oldest requests of each lane's queue to the
banks. Each bank grants an oldest request that asks for it ahead of any
second-oldest one, and grants a second-oldest request only to a lane
that has no other grant in that cycle. A request behind an older one
whose bank is busy is therefore not held up by it. If it is one of the two oldest when it enters the queue
at edge 1 and no other lane asks for its bank, it is granted at edge 2
and its response is registered at the source's ``gr_`` input at edge 8,
as in the table, while the older request still waits. A request third or
further back in the queue waits until one of the two ahead of it has
been granted. Responses then leave the reorder buffer in request order.

A waiting local write takes its bank in a cycle in which the ``gs_``
input register holds no read for that bank. The crossbar never grants a
bank four cycles in a row while it sees that bank's ``gs_write_wait``,
and grants made before the signal rose count toward the four. The
crossbar registers ``gs_write_wait`` at most once, so the write at the
head of a bank's queue waits at most four cycles. A write further back
waits that long again for each write ahead of it. When a bank's queue is
full, the finisher and the intake's ``LOAD_X`` hold until it has room.

At the ports, a single SpMV nonzero with nothing else in flight takes
exactly 28 cycles from the edge at which its beat is taken at ``nz_`` to
the edge at which its result is taken at ``res_``, with ``res_ready``
high, from lanes 0, 1, 4 and 5, and exactly 30 from lanes 2, 3, 6 and 7,
within the limit of 31. The figure is the same for every target lane of a
given source lane, and differs between source lanes only by their stream
stations. Lanes 2, 3, 6 and 7, in the columns far from the west end, have
one more station on their nonzero and result streams than lanes 0, 1, 4
and 5, and each adds a cycle. For lanes 0, 1, 4 and 5, counting from the
edge at which the beat is taken (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - beat taken by the nonzero station at the west end
   * - 1 to 3
     - lane's ``nz_`` input register, the intake's buffer and decode
   * - 4
     - gather unit's input queue
   * - 5
     - request registered at ``gq_`` (edge 0 of the table above)
   * - 14
     - data in the reorder buffer and the term register (edge 9)
   * - 15, 19, 23
     - multiplier operands, adder operands, sum, four stages apart
   * - 24, 25
     - result queue, ``rs_`` output register
   * - 26, 27
     - result station, merge
   * - 28
     - result taken at ``res_``


Level release
~~~~~~~~~~~~~

The time from a level's last x write to the next level's first gather is
exactly 8 cycles. It counts from the edge at which the last x write of
level k, over all lanes, is written into its SRAM, to the edge at which a
lane whose next gather is waiting registers it at its ``gq_`` port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - last x write into the SRAM, and the lane's ``lv_done`` register,
       which is computed from the write queue's state after that edge
   * - 1
     - sequencer input register
   * - 2
     - sequencer release register
   * - 3 to 6
     - release stations on the spine; the last drives ``lv_release``
   * - 7
     - lane's release input register
   * - 8
     - first gather of the next level at the ``gq_`` port

At the ports, in a two-level solve whose second level has one row that
gathers the first level's one x from another lane, the second result is
taken at ``res_`` exactly 32 cycles after the first, with ``res_ready``
high, when the two lanes have the same number of stream stations. A
gathering lane among 2, 3, 6 and 7 adds a cycle for its extra result
station, and a first lane among them takes one off, so the figure is 31
to 33 cycles, within the bound of 35. For lanes 0, 1, 4 and 5, counting
from the last x write (edge 0 of the table above):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - first level's x written into the SRAM and into the first lane's
       result queue
   * - 1 to 4
     - ``rs_`` output register, result station, merge, first result
       taken at ``res_``
   * - 8
     - gathering lane's request registered at ``gq_``
   * - 17
     - data in the reorder buffer and the term register (round trip
       edge 9)
   * - 18, 22, 26
     - multiplier operands, adder operands, sum, four stages apart
   * - 27, 31
     - sum and 1/d in the multiplier's operands, x four stages later
   * - 32
     - x written into the SRAM and into the gathering lane's result
       queue
   * - 33 to 36
     - ``rs_`` output register, result station, merge, second result
       taken at ``res_``
