Norham-TRSV error interrupt ECO
===============================

Release 1.2 adds one function to the tile that release 1.1 signed off: an
interrupt on error, enabled by ``CTRL.ERR_IRQ_EN`` (*Norham-TRSV
interface*, Registers, Interrupt). The change is made as an ECO on release
1.1's routed database. The lane, its views and its port budget do not
change, and neither do the tile's RTL, testbench, test cases, constraints
and layout scripts, so ``make`` at commit ``d0ab702`` still builds release 1.1's
tile. From release 1.4, ``rtl/`` holds this change and ``make`` builds the
tile from it.

What changes
------------

The RTL change touches the AXI4-Lite block alone:

.. list-table::
   :header-rows: 1

   * - Register
     - Before
     - After
   * - ``u_axi_regs.error_irq_enable_q`` (new)
     -
     - ``CTRL`` bit 2, written with ``MODE`` and ``IRQ_EN``, reset 0
   * - ``u_axi_regs.irq``
     - ``DONE`` and ``IRQ_EN``
     - or any bit of ``ERROR`` and ``ERR_IRQ_EN``
   * - ``u_axi_regs.axi_rdata[2]``
     - ``CTRL`` reads 0 in bit 2
     - ``CTRL`` reads ``ERR_IRQ_EN`` in bit 2
   * - ``u_axi_regs.data_q[2]`` (new)
     -
     - write data bit 2, held while the write address is awaited

Release 1.1 left ``axi_wdata[2]`` unread, so synthesis had dropped the
held write data bit 2 as well, and the change brings back both registers.
The new registers share the write enables of their neighbours
(``MODE`` and ``IRQ_EN``, and the other bits of the held write data).
These registers are clocked by ``clk_axi`` directly, with a hold
multiplexer and no clock gate, so the new ones have none either.

The patches in ``eco/`` hold the RTL change and the testbench's new tests.
``make`` applies them to copies under ``build/eco/src`` and never edits
``rtl/`` or ``tb/``.

How the ECO is built
--------------------

The ECO runs on release 1.1's final database, as ``make`` builds it from
release 1.1's files. Its steps:

1. Synthesize the patched RTL with the same script and settings as the
   tile.
2. Compare the two netlists register by register. Registers keep their
   names through synthesis and layout, so a register whose next-state
   function differs, or that is new, is one that the change touched.
   Random simulation from the registers' outputs and the ports tells
   which functions differ.
3. Copy the input cone of each touched register from the new netlist into
   the database. The copy stops at every net of the new netlist whose
   function a net of the database already gives, and uses that net, so
   only the logic that the change needs is added. Where one AND-OR gate
   merges a register's old next state with a new term for less than the
   copy costs, that gate is used instead.
4. Build each new register as a scan flop (``SDFHx1``), hang it on the
   ``clk_axi`` leaf and scan enable of the nearest ``clk_axi`` scan flop,
   and stitch it into the ``clk_axi`` chain (chain 35) right after that
   flop. The chain grows from 204 to 206 flops, and the stage reports every
   chain of the top as the stitch step does.
5. Remove the gates that the change leaves without a load.
6. Place each new cell at the centre of the cells that it connects to,
   take the fill out of a window of 8 um by two rows around it, and
   legalize the new cells with every other cell locked.
7. Repair hold with every start cell and every net that no new cell
   touches kept from the repair, route the changed nets incrementally,
   fill the rows again, and write the database, DEF and GDS.

Sign-off reads the result with its own configuration for the ECO tile,
which includes the tile's locked limits, names the patched RTL, the
patched testbench and the new synthesized netlist, and compares the
layout with release 1.1's in a ``[frozen]`` table: ports, pins and their
order, outline, placement and clock tree. Each difference that the change
needs is listed there with its reason: the two new flops as new sinks of
the ``clk_axi`` tree, and each removed gate. The ECO's size limits stand
in the same configuration as goals on sign-off's frozen figures. Note
that sign-off leaves fill cells out of the comparison.

``make signoff`` builds release 1.1's tile, then the ECO, signs off the
lane and the ECO tile, and runs the project's own checks (flat timing,
scan shift with the ECO's chain report, the four-state simulation, the
lane port budgets, the targets, the solve power and the hand-off) on the
ECO tile.

Equivalence
-----------

Sign-off proves the ECO netlist equal to the new synthesized netlist and
to the patched RTL. The equivalence checker proves it against the patched
RTL as well, with scan held off. A second proof holds ``ERR_IRQ_EN`` at 0
in a copy of the ECO netlist and proves that copy equal to release 1.1's
netlist. It covers the functional mode only, with scan held off, and the
new ``data_q[2]`` has no partner in release 1.1. It shows that a tile whose
``ERR_IRQ_EN`` stays 0 behaves as release 1.1 at its ports, not that
software written for release 1.1 keeps it at 0.

Testbench
---------

Release 1.1's testbench runs unchanged on the ECO netlist as a
regression. Its register test writes 0xFFFF_FFFE to ``CTRL`` and expects
bit 1 alone back, so it reads ``ERR_IRQ_EN`` as well and fails two checks
on that read. That is the one difference that the change explains, and
the regression passes only when every other run passes and that run fails
with the two listed messages alone.

The patched testbench corrects that expectation and adds a run of the new
function: every bit of ``ERROR`` raising ``irq`` with ``ERR_IRQ_EN`` set
and none with it clear, ``START_REFUSED`` and its clear, a start clearing
bits 7:0, each reset alone in mid-traffic, and a read or write of
``CTRL`` in the first cycle after each reset ends. Mutants of the AXI4-Lite
block run against the patched testbench.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - sign-off
     - SIGNOFF PASS on the ECO configuration and the lane's, with the record
       compared
   * - frozen
     - no start cell moved; lanes, clock tree, ports and pins unchanged, with
       exceptions listed
   * - cells added / removed
     - at most 50 / at most 10
   * - nets rerouted
     - at most 100
   * - timing
     - setup, hold and flat timing as in release 1.1, with no lane port bit
       over its budget
   * - release 1.1's targets
     - still met on the ECO tile
