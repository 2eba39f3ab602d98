Lane routing: clock tree, routes and the hold ECO
==================================================

The placed lane went through the clock tree, global routing and detailed
routing without a change of settings between layouts. The tree met its
30 ps skew bound before routing, with 601 buffers in six levels. Global
routing used 21% of the M2 to M6 tracks and ended without overflow, its
tightest spot at 86% of what detailed routing can fill. Detailed routing
cleared its last marker in the sixth of its passes, and the router's
finishing pass found none left. The router's lines are in
``tools/lane_excerpts.log``.

The first routed layout failed only the clock slew limit, which
``runs/lane_clock_slew.rst`` covers. With each SRAM on its own leaf
buffer, the clocks passed and hold missed at one SRAM input, by 0.4 ps at
the fast corner in both modes::

   FAIL  slack        34 of 36 items passed, 326 s
     fail hold/func/FF: -0.000388 ns (at least 0), u_intake.u_pair_write.q[24]$_DFF_P_/QN to u_finisher.g_bank[1].u_sram.u_ram/wd_in[24]; 1 of 15297 endpoints miss, by 0.000388 ns in all

The path has one inverter between the flop and the SRAM. Its flop is
clocked at 102.6 ps on the early side, behind a clock gate, and the east
b/1/d bank at 138.4 ps on the late side. The 5% derates alone part the two
by about 12 ps, and the SRAM's own buffer clocks it 5 to 7 ps after the
flops of the neighbouring leaves. Against the SRAM's 50 ps hold time and
8 ps of uncertainty, the 90 ps of the path fell just short::

   0.1026 ^ u_intake.u_pair_write.q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.1929 v u_finisher.g_bank[1].u_sram.u_ram/wd_in[24] (fakeram_256x128)
   0.1384 ^ u_finisher.g_bank[1].u_sram.u_ram/clk (fakeram_256x128)
   0.0500    0.1933   library hold time
            -0.0004   slack (VIOLATED)

Repair on the global routes had left this input 0.3 ps above the 10 ps
margin, and routing took the rest. The flow's own extraction saw the same
endpoint at -2.0 ps, so the miss does not depend on sign-off's
parasitics.

The fix is the ECO stage ``13_eco`` on the routed layout. It repairs hold
to 5 ps and setup to 10 ps, takes the wires off the nets whose pins
changed or moved, and routes those nets again. Run on sign-off's
parasitics of the routed layout, it added 717 hold buffers and the layout
passed. That result, though, depends on a sign-off folder that a fresh
build does not have, so the stage now extracts its own parasitics unless
a sign-off folder of that very layout is named (``LANE_ECO_SPEF``). On its
own extraction it added 657 hold buffers and rerouted 1,313 nets with no
marker left, and the layout passed again with nearly the same slack.

==============================  ============  ==========  ==========  ============  ============
Layout (sign-off timing)        Setup, SS     Hold, FF    Clock       Clock skew    Port flops
                                (ps)          (ps)        slew, TT    (ps)          from the
                                                          (ps)                      mean (ps)
==============================  ============  ==========  ==========  ============  ============
SRAM on a leaf net              116.4         6.5         65.0        27.1          11.0
SRAM on its own leaf buffer     84.8          -0.4        38.0        17.9          11.3
ECO on sign-off's parasitics    86.4          11.9        37.9        17.9          11.3
ECO on its own extraction       86.3          11.3        37.9        17.9          11.3
==============================  ============  ==========  ==========  ============  ============

Setup lost 31 ps between the first two layouts. The worst setup path is
now ``rs_ready`` to ``u_finisher.spare_valid``, a port path with 86 ps to
spare, whose input is read through five gates by design of the result
buffer. Where the 31 ps went was not traced. No register-to-register path
needs an RTL change.

The hold repair put in 4,317 buffers before routing and 657 in the ECO,
most of them on scan paths, where each flop's ``QN`` drives the next
flop's ``SI`` directly. The 4,974 buffers take 383 um2, 7.5% of the cell
area.

The whole sign-off run of the last layout is recorded in
``runs/lane_signoff.rst``. Sign-off's timing was judged only on the four
layouts above, with ``--only slack,electrical,clocks``.
