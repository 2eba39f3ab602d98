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

Neither level has spare cells, so the ECO places new base-layer cells. A
metal-only version would have needed a spare AO31 (or a three-input AND
and an OR), an inverter and a buffer for the hold repair within reach of
``request_q``, placed before release 1.0's routing (*Norham-TRSV AXI reset
ECO*, How the ECO is built).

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

Whole sign-off run and the record
---------------------------------

Run ``eco_1_3_record`` ran ``signoff run signoff/trsv_tile_eco2.toml -j 8
--record`` on the build of the runs above, whose committed files were
those of ``82d3eb2``, alone on the machine. It took 110 minutes (1:50:28),
and its largest process held 21.1 GB. DRC was the last check to end::

   PASS  frozen       6 of 6 items passed, 547 s
   PASS  equiv        6 of 6 items passed, 775 s
   PASS  bench        16 of 16 items passed, 803 s
   PASS  slack        36 of 36 items passed, 1048 s
   PASS  lvs          7 of 7 items passed, 1534 s
   PASS  power        4 of 4 items passed, 2312 s
   PASS  clocks       16 of 16 items passed, 3102 s
   PASS  gatesim      24 of 24 items passed, 3207 s
   PASS  mutants      2 of 2 items passed, 4411 s
   PASS  drc          3 of 3 items passed, 6609 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail trsv_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trsv_tile_eco2 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Every check but ``levels`` passed. That build had no whole run of the
lane, which the tile's ``levels`` check reads, and for the same reason
its power check counted the lanes at nothing, so the run wrote
``power_mw`` as 22.69 mW, the top alone. The lane's whole run on the
same build (run ``eco_1_3_lane``, 27.5 minutes) then passed with its
record compared::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS trsv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/trsv_tile_eco2.toml --record --only
power,levels`` (run ``eco_1_3_power_record``, 18 minutes) renewed the
power figure with each lane at the 37.51 mW of its own run::

   PASS  power        4 of 4 items passed, 1087 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=322.8

The recorded figures are those of release 1.2's ECO tile but for
``synth_cells`` (27,208 against 27,106: the fix's logic synthesised
from the patched RTL), ``cell_area_um2`` (6,096.6 against 6,096.2 um2)
and the ECO's own counts (3 cells added, 0 removed, 7 nets rerouted).
Setup +54.9 ps, hold +6.9 ps, 322.8 mW and the bench's rates are release
1.2's. ``make signoff`` runs the lane's sign-off before the tile's, so
the release run does not meet the ``levels`` failure above.

Project checks on the ECO tile
------------------------------

Run ``eco_1_3_checks`` ran the project's checks of ``scripts/signoff.sh``
on the same build, after the runs above and alone, one after the other,
with the working tree of ``194b1b4``::

   eco_equivalence   pass    21 s   the ECO netlist equals the patched RTL (15 s) and, with
                                    the AXI reset register held inactive, release 1.2's (3 s)
   eco_level_count   pass    33 s   LEVEL_COUNT 266240 of 266240; the mutant reads 4096
   eco_axi_reset_start pass   5 s   patched RTL: 56 cases, 2946 checks, 0 failed; release
                                    1.2's RTL fails cases 2, 3, 11 and 12, as wanted
   start_handshake   pass   173 s   ack-busy-ports proves; the release 1.2 copies fail
   flat_timing       pass   211 s   0 failures in 4 reports; func setup +51.9 ps (SS),
                                    hold +4.92 ps (FF, a station's nz_data input)
   scan_shift        pass    71 s   37 passed; chain 35 206 flops
   four_state        pass    15 s   24 passed
   lane_ports        pass   583 s   every run and both mutants as wanted
   targets           pass    19 s   22 targets met: 42,955 top cells, 2,806 hold buffers,
                                    spread 39.4 ps, taps 7.2 and 6.1 ps, top 22.69 mW
   power_solve       pass  2113 s   lane 34.8 mW, ECO tile 316.4 mW with each lane at its
                                    SpMV figure
   handoff           pass  3810 s   41 files from the lane and the ECO tile, tile Liberty
                                    check 9 comparisons within bounds, resolved constraints
                                    checked, the lane copy without its reference register
                                    failing as it must

Every figure is release 1.2's (run ``release_1_2``), but for the one
more top cell and hold buffer that the ECO adds. Flat hold stays at +4.92
ps on the same eight station endpoints.

Time of make signoff
--------------------

Measured alone on this build, the steps add up to about 314 minutes once
the builds are counted at release 1.2's times scaled to this machine
(the lane's sign-off took 27.5 minutes here against 20 in run
``release_1_2``): over the 300 minutes that the issue allows. Most of the
hand-off and the solve power are sessions that use one core or two, one
after the other. Two changes run them side by side, and neither changes
a figure:

* ``make power-solve`` runs the lane's and the tile's power runs together
  (``make -j 2``): 1,057 s against 2,113 s, with the same 34.8 and 316.4
  mW (run ``eco_1_3_power_par``).
* ``make handoff`` runs the tile views' Liberty check, now one make
  target for each of its twelve readings, and the 24 runs of the
  resolved constraints four at a time (``HANDOFF_JOBS``): 1,127 s against
  3,810 s, and all 40 hand-off files but the manifest byte for byte those
  of the sequential run (run ``eco_1_3_handoff_par``). The check on the
  lane without its reference register still fails as it must.

That brings the estimate to about 260 minutes. The release run measures
it.

Release run and CI
------------------

The release run (``make signoff`` from a clean checkout of ``b18e354``,
run ``release_1_3``, run record *Release 1.3*) took 228 minutes against
the estimate of about 260, and passed all 19 steps. CI (``.ci/run`` with
an empty HOME) passed 12 of 12 on a clean clone of ``50f35d9`` in 1,184
s, and CI's own run on landing took 1,237 s, over its 20 minutes. With
its steps in three groups (commit ``be223a9``) it passed 13 of 13 on a
clean clone in 766 s. The ``[frozen]`` table has no exception, because
the final netlist removes no cell.
