Hand-off constraints with resolved reference pins
=================================================

Runs ``handoff_sdc_router`` and ``handoff_sdc_1_0_1`` (``make handoff-sdc
handoff-sdc-check handoff-sdc-missing-pin`` on the release layouts and
sign-off's runs of them).

The mode constraints of both levels source a procedure of the sign-off
installation, ``at_mean_arrival``, which picks the register clock pin
nearest the mean clock arrival as the reference of every port delay. A
chip's timer has no such file. ``scripts/handoff_sdc.tcl`` reads each
level's database, one corner's libraries and sign-off's parasitics of
that corner, reads the project's SDC, captures what each call returned
and writes the SDC again with ``[list -clock CLK -reference_pin
[get_pins {PIN}]]`` in place of the call. Sign-off times one corner a
session, and the procedure picks another register at SS and FF at both
levels, so every mode gets one file a corner.

In the first run the script ran in the router on its own databases. It
picked the same registers as sign-off at the tile, but not at the lane::

   handoff sdc: clk counts from u_gather.g_rob[11].u_beat.q[73]$_DFF_P_/CLK
   handoff sdc: note: sign-off counted clk from u_accum.u_multiplier.stage1_row[4].split.upper[92]$_DFF_P_/CLK instead

The router's clock arrivals at the lane's registers lie about 0.02 ps
from OpenROAD's, which breaks near ties at the mean the other way. With
sign-off's registers in place of the router's, lane port slacks moved by
-2.4 to +5.0 ps at the fast corner. The script now runs in OpenROAD on
sign-off's database of each level, and it fails unless its pick is the
register that sign-off's own record of the timed constraints names. In
OpenROAD the lane's shift mode then still picked another register
(``u_accum.u_adder.out_sum[39]``), because with the kit's Liberty a clock
gate whose test enable is held high in shift mode passes no edge, and
its registers drop out of the mean. Sign-off times the gates from its
own copies of the sequential cells' Liberty, whose gate clock arcs have
no condition, and the script reads those copies from sign-off's run.

================  ======================================  ===========================================
Level, clock      slow (SS)                               fast (FF)
================  ======================================  ===========================================
lane ``clk``      ``u_finisher.g_result[2].u_entry.q[22]``  ``u_accum.u_multiplier.stage1_row[4].split.upper[92]``
tile ``clk``      ``lane_scan_in[31]``                    ``u_merge.out_slot[155]``
tile ``clk_axi``  ``u_axi_regs.request_q``                ``u_axi_regs.address_q[2]``
================  ======================================  ===========================================

Every register is the same in functional and shift mode and equals
sign-off's. ``scripts/handoff_sdc_check.tcl`` times every port bit with
the project's SDC and with the written one in separate OpenROAD sessions
on the same database, libraries and parasitics::

   handoff sdc check: trsv_lane, 1740 port bits compared in 4 runs, worst difference 0.0000 ps, limit 0.1 ps
   handoff sdc check: trsv_tile, 4528 port bits compared in 4 runs, worst difference 0.0000 ps, limit 0.1 ps

On a copy of the lane database with the slow corner's reference register
renamed, the check fails as it must::

   FAIL: handoff sdc check: reference pin u_finisher.g_result[2].u_entry.q[22]$_DFF_P_/CLK in build/handoff_sdc/trsv_lane_func_slow.sdc matches 0 pins

It also failed on a pattern that matched 11 pins, on a register 3.7 ps
from the mean (863 checks, worst 14.3 ps), on sign-off's fast register
under the router's pick (5.01 ps) and without ``set_propagated_clock``.
The sixteen tile sessions take most of the 17 minutes of the targets.
The pin names hold brackets and ``$``, which are quoted for Tcl and were
read only by OpenROAD here.
