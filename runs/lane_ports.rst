Lane port check: release gap and round trip at the lane ports
=============================================================

Run ``lane_ports_1_0_1`` (``make lane-ports`` and ``make lane-ports-mutant``
on the release layouts, ``CHECK_LANE_STAGE=build/lane/final/trsv_lane``
and ``CHECK_TILE_STAGE=build/tile/final/trsv_tile``), repeated as step
``lane_ports`` of the release run ``release_1_0_1``, whose figures the
table gives.

Two mutants survived the mutants checks of release 1.0. Both change what
happens at a lane's ports by a cycle or two while every figure at the
tile's ports stays inside its bound. The testbench cannot see the lane
ports, because the sign-off command fails a bench that names anything
inside the design (its ``bench/inside`` rule, which also covers ``bind``).
The lane port check therefore runs the same testbench with a monitor bound
into every ``trsv_lane`` instance, outside sign-off, on the RTL, on the
tile RTL with the routed lane netlist, and on both routed netlists.

The monitor samples each lane's ports at the falling edge and numbers
edges as the interface tables do. It holds every level of every solve to
a release gap of exactly 8 from the last ``lv_done`` of the level to the
``gq_`` registration of each lane whose next gather was already waiting,
every conflict-free gather to a round trip of 11 or less, and a request
that was second oldest in its queue, with its bank free, to a response
at ``gr_`` at edge 8.

======================  ======  =============  ========  ===============  ==============
Bench run               Levels  Waiting gaps   Gathers   Conflict-free    Second oldest
======================  ======  =============  ========  ===============  ==============
``budgets``             50      344, all 8     125,373   31,506, all 9    10,494, all 9
``solve``               31      248, all 8     15,872    734, all 9       277, all 9
``backpressure``        8       64, all 8      6,720     2,050, all 9     365, all 9
``spmv``                1       8, all 8       65,536    40, all 9        53, all 9
======================  ======  =============  ========  ===============  ==============

The figures are the same on the RTL and on both netlist views. The whole
step, with the mutants, took 151 s in the release run. The ``budgets``
run gained the testbench's new directed cases after the check was first
run (42 levels and 24,632 gathers then).

Each of the two mutants, applied to a copy of the RTL, fails the monitor
in all four runs. With the release term of ``gate_open`` in
``trsv_gather.sv`` held at 0, the release gap check fires ("waiting
gather not registered by edge D+8") and the gaps read 9. With lane 5's
second window slot ignored in ``trsv_xbar.sv``, the second-oldest check
fires on lane 5 alone, with responses at edges 10 to 13 in place of 8.

At gate level the testbench's own reset check fails in four-state
simulation on the tile's ``scan_out``, which follows the last flop of each
lane chain. Those flops have no reset, so the output stays unknown until
the flop is first written (43 failures between cycles 9 and 48). The
lane port check therefore requires the monitor's pass and a bench
verdict at gate level, and the bench's pass on the RTL only. Sign-off's
gate-level runs start from random and all-ones states, where the output
is never unknown. The interface's rule that every output is known from
the eighth edge of a reset does not hold for ``scan_out`` in four-state
simulation, and is listed in the README.
