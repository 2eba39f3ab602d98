Norham-TRSV integration notes
=============================

Norham-TRSV is a hard tile of 822.5 x 272.2 um, and the accelerator
places 32 of them. All signal pins sit at the west end of the tile's
central spine, on M4 and M6. The tile routes signals on M1 to M7 and
carries power on M8 and M9, so no chip wiring may cross it on M1 to M9.
Ports, stream formats and registers are given in *Norham-TRSV interface*,
and the design in *Norham-TRSV specification*.

Clocks
------

The chip's divider must deliver ``clk`` and ``clk_axi`` with aligned
rising edges at the tile's pins. ``clk_axi`` is ``clk`` divided by 2, and
the tile times every crossing between the two as a single-cycle path of
``clk``. The tile assumes no offset between the two edges, so any offset
left by the divider and the chip's clock wiring must be covered in the
chip's own timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``clk_axi``
     - 2.352 ns, ``clk`` divided by 2
     - 10 ns, from the scan clock

Port timing
-----------

The tile is closed against the following budgets. Delays are relative to
the ideal clock edge at the tile's pins, with a minimum of 0 on every
input. Every input is driven as by ``BUFx2_ASAP7_75t_R``, and every
output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``nz_valid``, ``nz_data``, ``nz_ready``
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``axi_*``
     - ``clk_axi``
     - 940 ps
     - 940 ps
   * - ``rst_n``, ``irq`` and the scan ports in functional mode
     - ``clk``, or ``clk_axi`` for ``irq``
     - 590 ps
     - 590 ps
   * - every port in scan shift
     - scan clock
     - 4 ns
     - 4 ns

Resets
------

Both resets are synchronous and active low, and the tile has no reset
synchronizer. The chip must release ``rst_n`` synchronously to ``clk`` and
``axi_rst_n`` synchronously to ``clk_axi``, and keep both clocks running
while either reset is asserted. ``axi_rst_n`` is sampled on ``clk_axi``,
so it must be low at a rising edge of ``clk_axi`` to take effect.

At power-up, assert both resets and release them in either order. The
core stays in reset for at least eight ``clk`` cycles after ``rst_n`` is
sampled high. Wait until ``STATUS.CORE_RESET`` reads 0 before you write
``START``, because an earlier start is refused with SLVERR and sets
``ERROR.START_REFUSED``. ``nz_ready`` stays low until then.

A core reset alone discards every beat and result in flight, so the
producer must send the interrupted operation again from its loads. An AXI
reset alone leaves a running operation to finish with its latched
configuration, after which ``STATUS.DONE`` reads 0.

Nonzero streams
---------------

The producer feeding the eight nonzero streams must keep these rules.

* Global row g goes to lane g mod ``LANES``, as local row g div
  ``LANES``, and every column is below 512 x ``LANES``.
* Each ``LOAD_B`` is followed at once, on the same stream, by the
  ``LOAD_DINV`` of the same row.
* A lane has at most eight rows open. Interleave exactly eight to reach
  the throughput targets.
* A solve has a ``LEVEL_END`` after each level, and SpMV one after its
  ``LOAD_X`` beats.
* Every operation ends with a ``LEVEL_END`` with last = 1, on every lane
  at the same barrier.
* The loads of the next operation come only after that barrier. You can
  send them before the next ``START``, and the lanes hold them until it
  is taken.
* Reserved bits are 0.

The throughput targets of the specification hold only for columns spread
evenly over the lanes, with at least three nonzeros a row in SpMV and at
least six a row in a solve whose levels have 8 x ``LANES`` rows or more.

Results
-------

Every row that the stream closes gives one result, x in a solve and y in
SpMV, carrying its global row. The results of one lane leave in the order
in which its rows were closed. Results of different lanes can leave in any
order, and a result can take either slot of a beat, so the consumer must
place each result by its global row. ``res_valid`` is high only when slot 0
is valid, and an invalid slot 1 has all bits 0. When ``res_ready`` is held
low, the tile backs up into the lanes until ``nz_ready`` falls, and no
result is lost.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, and the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 36
     - chains 0 to 31 for the lanes (lane i has 4i to 4i+3), 32 to 34 for
       the top on ``clk``, 35 for the top on ``clk_axi``

Shift runs at 10 ns on both clock ports. The ASAP7 scan flops have only a
QN output, so data is inverted once for each flop of a chain. Chain
lengths and the order of flops come from the stitched netlist. The RTL
ties ``scan_out`` low, and the chains exist only after placement.

Power
-----

The tile has one supply (``VDD`` and ``VSS``). Its M8 and M9 mesh is fed
at assumed bump sites, a regular array over the die at a pitch of 50 um,
which gives about 13 x 5 = 65 sites on the die with ``VDD`` and ``VSS``
interleaved. The exact sites belong to the chip's bump plan. If that plan
feeds the tile more sparsely, the static IR drop must be analysed again
with the real sites.

The static IR drop inside the tile is held to 2.5% a rail, 1.0% in the
lane and 1.5% in the top. Drop above the tile's M9 is the chip's. The
analysis assumes 3 mW for each 256x64 SRAM and 5 mW for each 256x128 SRAM,
16 SRAMs of each size and 128 mW in all. These are assumed figures, since
the SRAM models carry no power data. A real SRAM that draws more needs the
drop analysed again.

Not yet built or measured
-------------------------

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by
the flow from the repository and are not kept in it. Measured figures,
and any target still missed, are in the README, in ``signoff/pending`` and
in the table of runs in ``runs/``. The IR drop rests on the assumed bump
sites and SRAM power above, until the chip's own are known.

Clock insertion delay
---------------------

The tile's port budgets count from the mean clock arrival at the top's own
registers, so the chip's clock tree must balance the tile's ``clk`` pin
against that mean. The figures below are the routed tile's, on the flow's
own extraction (run ``tile_eco_hold``), as the mean of early and late
arrival.

===============================================  ============  ============
Figure                                           slow (SS)     fast (FF)
===============================================  ============  ============
``clk`` pin to the mean of the top's registers   464 ps        292 ps
``clk`` pin to the mean of the port registers    439 ps        276 ps
lane ``clk`` pin to the mean of its flops        175 ps        104 ps
``clk_axi`` pin to the mean of its registers     87 ps         53 ps
===============================================  ============  ============

The ``clk_axi`` figures are those of flat timing on the first routed tile
(run ``flat_first``). ``clk_axi`` is divided from ``clk`` outside the tile
and must reach the tile with the same phase relation at both pins.
