Release 1.3 ECO, first builds
=============================

Run ``eco_1_3_dev``: release 1.1's lane and tile and release 1.2's ECO
built with ``make`` on eight threads in an empty build folder, then
release 1.3's ECO on release 1.2's tile (``make eco2-gds``). Release 1.2's
ECO DEF came out as in run ``release_1_2`` (``make eco-def-check``,
``sha256sum`` d326838c...). The final ECO DEF of commit ``fc31682`` has
``sha256sum`` 03935af4....

The patch
---------

The RTL patch changes the next state of ``u_axi_regs.request_q`` in the
AXI reset branch alone (*Norham-TRSV AXI reset ECO*). The first ECO
netlist copied the new synthesis's cone of ``request_q`` (an AO32, an
AO21 and an inverter, with two gates of the old cone removed) and reused
seven nets of release 1.2's tile where their values on the generator's
random stimulus matched nets of the new netlist. One of them,
``_12665_``, agreed only on that stimulus. Every gate-level run of the
AXI reset cases and ``regs`` still passed, but sign-off's equivalence
check failed::

   fail registers: 1 of 7795 registers' next states differ from the synthesised netlist: u_axi_regs.request_q

and the equivalence checker found the netlist different from the patched
RTL (``tools/eco_excerpts.log``). The generator now mends a changed
register whose new next state is the old one OR a product of start
register outputs, with one AND-OR gate and no logic net reused. For
``request_q`` that product is ``request_q`` AND NOT ``core_ack_q`` AND NOT
``core_reset_q``::

   eco patch: u_axi_regs.request_q$_DFFE_PP_: a copy of its cone costs 10, a mend by a product of start registers 5
   eco_cell eco2_0 INVx2_ASAP7_75t_R
   eco_cell eco2_1 AO31x2_ASAP7_75t_R
   eco_connect eco2_1 B old {_28542_}

Release 1.2's patch is unchanged by the new search, and its DEF too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Final netlist
     - Target
   * - cells added (sign-off's frozen figure)
     - 4
     - 3 (inverter, AO31, one hold buffer)
     - at most 15
   * - cells removed
     - 2
     - 0
     - at most 10
   * - nets rerouted
     - 14
     - 7
     - at most 50
   * - cells moved, resized
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off ``frozen`` against release 1.2's ECO tile
     - not run
     - PASS, 6 of 6
     -
   * - sign-off ``equiv``
     - FAIL, ``request_q``
     - PASS, 6 of 6
     -
   * - ``make eco-equivalence``
     - FAIL (exit 1 and exit 2)
     - PASS, both proofs
     -
   * - flow's worst setup and hold after the ECO stage
     - +43.68 / +12.65 ps
     - +43.68 / +12.65 ps
     - as the start
   * - sign-off's worst setup (``func``, SS) and hold (``func``, FF)
     - not run
     - +54.9 / +6.9 ps, slack 36 of 36 and parasitics 3 of 3 passed
     - as release 1.2, +54.9 / +6.9 ps
   * - ``axi_reset_start`` at gate level (final netlist, two-state random start)
     - 53 cases pass
     - 56 cases pass, 2946 checks
     -

The sign-off figures come from ``signoff run signoff/trsv_tile_eco2.toml
--only equiv,frozen,goals`` (run ``eco_1_3_equiv``) and ``--only
parasitics,slack,clocks`` (run ``eco_1_3_slack``, with clocks 16 of 16
passed). Worst setup and hold equal release
1.2's to the picosecond, since no path through the new cells is critical. Its goals check
reported the four bench and area goals as not measured, because that run
left out the bench and the layout checks. The ECO goals themselves read
``eco_cells_added=3 eco_cells_removed=0 eco_nets_rerouted=7
eco_cells_moved=0 eco_cells_resized=0``.

Release 1.2's testbench
-----------------------

Release 1.2's patched testbench at ``ce5de82`` ran unchanged on release
1.3's patched RTL (``make eco-regression-rtl``, run ``eco_1_3_regression_rtl``),
all twelve runs in one batch in 10 s, with no difference::

   ECO REGRESSION PASS: 12 runs as expected

Its gate-level part (``make eco-regression-gate``, run
``eco_1_3_regression_gate``) ran nine runs on the final ECO netlist in
one batch of 1,344 s, beside a sign-off clocks check, and every run
passed::

   solve          PASS     PASS         1343  ok
   solve6         PASS     PASS         1058  ok
   backpressure   PASS     PASS          722  ok
   core_reset     PASS     PASS          917  ok
   axi_reset      PASS     PASS          600  ok
   malformed      PASS     PASS          783  ok
   regs           PASS     PASS          520  ok
   fp_special     PASS     PASS          349  ok
   err_irq        PASS     PASS          879  ok
   ECO REGRESSION PASS: 9 runs as expected

``solve`` ended after 22.4 minutes, over the 20 minutes that the issue
gives for the gate-level list, and stays in it. ``spmv``, ``ordering`` and ``budgets`` run on the RTL alone, so
that ``make signoff`` fits its 300 minutes, and the equivalence proofs
stand for the netlist there.

Not run yet
-----------

No whole sign-off run of the ECO tile has been made, so drc, lvs, the
gate-level runs of sign-off's list, the mutants, the record and the release bars are open
for release 1.3, as are flat timing, ``make signoff``, the regression of release 1.2's
testbench and the hand-off views from this tile. The ``[frozen]`` table
has no exception, because the final netlist removes no cell.
