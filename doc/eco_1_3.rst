Norham-TRSV AXI reset ECO
=========================

Release 1.3 removes one functional fault from the tile that release 1.2
signed off (*Design review*, row 47). An AXI reset sampled at
the edge that takes a ``START`` write cleared the AXI4-Lite block's start
request before the block saw the core's acknowledgement, while the core
still took the start. ``BUSY`` then read 0 and ``DONE`` 1 while the
operation ran, and a second ``START`` was answered OKAY and taken while
the core was busy. The change is made as an ECO on release 1.2's routed
database. The lane, its views and its port budget do not change, and
neither do release 1.1's RTL, testbench, test cases, constraints and
layout scripts, nor release 1.2's patches, ECO stage and sign-off
configuration. At commit ``d0ab702``, ``make`` builds release 1.1's tile,
release 1.2's ECO on it with the DEF of run ``release_1_2``, and this ECO on
that. From release 1.4, ``rtl/`` holds this change and ``make`` builds the
tile from it.

What changes
------------

One register's next state changes, in the AXI4-Lite block's reset branch:

.. list-table::
   :header-rows: 1

   * - Register
     - Before, while ``axi_rst_n`` is in effect
     - After
   * - ``u_axi_regs.request_q``
     - 0
     - kept, and cleared by ``core_ack_q`` or ``core_reset_q`` as outside
       the reset

Outside the AXI reset the register's next state is unchanged. The new
next state is the old one OR (``request_q`` AND NOT ``core_ack_q`` AND NOT
``core_reset_q``), because the old one is (the accepted write OR that term) ANDed with
the registered reset. No register is added or
removed. The behaviour at the ports is given in *Norham-TRSV interface*,
Registers, AXI reset and a start.

With ``axi_rst_n`` high, the tile behaves as release 1.2. With it low, it
differs only where a start request is pending: release 1.2 dropped it and
release 1.3 keeps it until the core has taken it or a core reset clears
it. After power-up or scan shift, an AXI reset alone no longer clears a
stray request; a core reset does, and both resets are applied at power-up.

Patches
-------

``eco/1_2/`` holds release 1.2's patches as released at commit
``ce5de82``, and ``eco/1_3/`` this ECO's, which apply on top of them.
``make`` copies ``rtl/`` and ``tb/`` under ``build/eco/src`` with release
1.2's patches and under ``build/eco2/src`` with both sets, and never edits
``rtl/`` or ``tb/``. This ECO's testbench patch carries the checks written
after release 1.2 (the interrupt's edge checks, the ``level_count`` run
and the ``axi_reset_start`` run) and the tests of the change.

How the ECO is built
--------------------

The stage script ``eco/eco.tcl`` and the patch generator
``eco/eco_patch.py`` serve both ECOs. Each ECO has its own build folder
(``build/eco`` for release 1.2, ``build/eco2`` for release 1.3), and the
rules of ``eco/eco.mk`` are one template called once for each, with the
start database and the patches as its inputs:

1. Synthesize the patched RTL (both patch sets) with the tile's script and
   settings.
2. Compare that netlist with release 1.2's ECO netlist register by
   register, and find the registers whose next state differs:
   ``u_axi_regs.request_q`` alone is expected.
3. Bring in the new next state with the fewest cells: one AND-OR gate that
   ORs the old next state with a product of start register outputs that
   equals the added term, or the copied cone where no such product exists.
   For ``request_q`` this is one inverter and one AO31 (``request_q`` AND
   NOT ``core_ack_q`` AND NOT ``core_reset_q``, ORed with the old next
   state). No flop, no clock sink and no scan change.
4. Remove gates that the change leaves without a load, place the new cells
   at the centre of their connections, legalize with every other cell
   locked, repair hold on the touched nets alone, route them
   incrementally and fill again.

Neither level has spare cells, so this is a base-layer ECO. A metal-only
version would have needed, within reach of ``request_q``, a spare AO31 (or
a three-input AND and an OR), an inverter and a buffer for the hold
repair, all placed before release 1.0's routing.

Sign-off reads the result with ``signoff/trsv_tile_eco2.toml``, which
includes the tile's locked limits, names this ECO's patched RTL, bench and
netlist, and compares the layout with release 1.2's ECO tile in its
``[frozen]`` table, with each exception listed and its reason.

Equivalence
-----------

Sign-off proves the ECO netlist equal to the synthesized netlist and to
the patched RTL. The equivalence checker proves the ECO netlist equal to
the patched RTL, with scan held off. A second proof compares the ECO
netlist with release 1.2's ECO netlist with the AXI reset inactive. The
checker leaves registers free, so holding the ``axi_rst_n`` port alone
leaves the AXI block's reset register free and the proof undecided. The
register's QN is therefore tied low in copies of both netlists, which
stands for ``axi_rst_n`` high at every edge before the one compared.

Tests
-----

* ``axi_reset_start`` and the new reset runs of this ECO's testbench pass
  on the patched RTL and on the ECO netlist, and fail on release 1.2's
  RTL.
* ``make -C formal ack-busy-ports`` proves the start handshake and the
  port promise under every input, AXI resets included, on the patched
  RTL.
* Release 1.2's testbench at ``ce5de82`` runs unchanged on the patched
  RTL in full and on the ECO netlist as a regression, and each difference
  is listed with its reason.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - sign-off
     - SIGNOFF PASS on ``trsv_tile_eco2`` and the lane, with the record
       compared, in one ``make signoff``
   * - frozen, against release 1.2's ECO tile
     - no start cell moved or resized; lanes, clock tree, ports and pins
       unchanged; exceptions listed
   * - cells added / removed
     - at most 15 / at most 10
   * - nets rerouted
     - at most 50
   * - timing
     - setup, hold and flat timing as in release 1.2 (tile +54.9 / +6.9 ps,
       flat +51.9 / +4.9 ps), no lane port bit over its budget
   * - row 47
     - ``axi_reset_start`` passes (RTL and gate level), ``ack-busy-ports``
       proves
   * - release 1.1's targets
     - ``make targets`` met on this ECO's tile
   * - ``make signoff``, alone
     - at most 300 minutes on eight threads
   * - CI
     - at most 20 minutes
