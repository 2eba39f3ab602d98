Release 1.4.1: the top's hold buffers and SpMV power
=====================================================

Release 1.4 (run ``release_1_4``) missed two of release 1.1's targets of
the top: 3,071 hold buffers against at most 3,000, and 23.11 mW on SpMV,
14.7% under release 1.0.1's 27.103 mW against at least 15%, that is at
most 23.04 mW. These runs found the causes and judged each remedy on a
layout of the tile built to the routed ECO stage, with sign-off's
``slack``, ``electrical`` and ``power`` checks on it (``signoff run
--only``, each with its own ``--out``). The layouts were built on eight
threads from release 1.4's synthesis and placement, on the lane of
release 1.4, which these runs do not change.

Where the hold buffers stood (run ``base_1_4``)
-----------------------------------------------

``make tile-gds`` from commit ``b3fe1c5`` gave release 1.4's tile again,
its final DEF ``eb483f02a936`` as in the release run, and sign-off's
power check on it read 23.115 mW. The router's logs count the hold
buffers of each repair:

==========================  =====================  ========================
Stage                       Ends that missed       Hold buffers put in
==========================  =====================  ========================
clock tree                  52, then 693           63, then 1,357
global route                20, 5 and 25           31, 10 and 264
ECO on the routed tile      17 (worst -8.4 ps)     1,387
==========================  =====================  ========================

The router's hold repair pads each end that misses its margin some 7 to
9 ps past the margin, and pads ends that meet it narrowly too. In the ECO
its margin was 4 ps, and 17 ends missed it, yet it put in 1,387 buffers
and left every end at 10.8 ps or more; sign-off then read +10.5 ps. The
router has options that aim the repair at the margin alone (its hook
``tile_eco_hold``, ``tools/README.rst``).

Where the power went
--------------------

Sign-off's power check writes each instance's power. Of the top's
23.115 mW on SpMV, the registers drew 7.86 mW (7,923 registers), the
repeaters that placement puts on long wires 5.91 mW (9,651 cells), the
clock trees 3.85 mW, the logic 4.30 mW, the port buffers 0.52 mW, the
design-rule buffers 0.47 mW and the hold buffers only 0.19 mW. The
crossbar's 2,968 registers, none behind a clock gate, drew 4.66 mW. Among
them the queues' backlogs, 768 registers that take an entry only in a
cycle that writes their slot, drew 0.83 mW, 0.79 mW of it inside the
registers, which is their clock. The nonzero stations' 2,304 registers,
behind clock gates, drew 0.98 uW each against 1.57 uW for the crossbar's.

Attempts
--------

Each row is one layout, built from the same placement; the figures are
sign-off's, setup at the slow corner, hold at the fast corner and power
at the typical corner. ``base_1_4``'s setup and hold are those of run
``release_1_4``, whose DEF it is.

=====================  ============================================  ============  ==============  ==============
Run                    Change                                        Hold buffers  Setup, hold     SpMV power
=====================  ============================================  ============  ==============  ==============
``base_1_4``           none (release 1.4)                            3,071         +61.3, +10.5    23.115 mW
``eco_aim_4``          ECO repair aimed at its 4 ps margin           1,702         +61.3, +5.4     23.067 mW
``aim_all``            also the repairs before routing aimed at      1,175         +70.3, -7.6     22.955 mW
                       their -1 ps margin
``aim_all_recover``    ``aim_all``, and power recovery after the     1,153         +108.7, +0.1    22.848 mW
                       tree's setup repair
``eco_aim_recover``    ``eco_aim_4``, and the same power recovery    1,738         +54.8, +5.2     23.187 mW
``gate_aim_4``         ``eco_aim_4`` on RTL whose backlog slots      1,683         +92.1, -0.4     22.365 mW
                       have clock gates
``gate_aim_10``        ``gate_aim_4`` with the ECO margin at 10 ps   1,798         +41.4, +4.8     22.369 mW
=====================  ============================================  ============  ==============  ==============

* ``eco_aim_4`` met the count with room, but saved only 0.05 mW: the
  buffers that it leaves out sit on paths that toggle little.
* ``aim_all`` missed hold by 7.6 ps from ``u_axi_regs.mode_q`` on
  ``clk_axi`` to ``u_control.mode_q`` on ``clk``, where the router's
  timer read +25 ps. The router put the capturing register's clock
  390.9 ps after the edge and sign-off 420.7 ps: the two clocks share no
  part of their trees, so sign-off's late derate of the capturing clock
  path counts in full. The repairs before routing padded such paths only
  because they aimed past their margin, so they keep their aim.
* The power recovery sized 12,253 cells down and moved 20,843 to a
  slower threshold voltage. Leakage fell from 0.052 to 0.039 mW, but on
  ``eco_aim_recover`` the slower edges cost more than that, and the top
  drew 0.12 mW more. It was left out.
* ``gate_aim_4`` put a clock gate on each of the 48 backlog slots
  (commit ``2c1031b``) and drew 0.70 mW less than ``eco_aim_4``, but
  missed hold by 0.4 ps from ``scan_in[8]`` to ``lane_scan_in[8]``,
  where the router read +5.0 ps: sign-off takes another register for the
  ports' mean clock arrival, 13 ps later, and derates the cells of the
  data path, and the two differ by 5.4 ps on this path. The ECO's margin
  is therefore 10 ps (commit ``8c73bfc``), and the ECO still aims at it
  and no further.

``gate_aim_10`` is the layout of release 1.4.1: 125 hold buffers in the
ECO, 1,798 in all, and 41,797 top cells against 43,902. Sign-off's
``slack``, ``electrical`` and ``clocks`` checks passed on it, with the
worst hold at
+4.8 ps from ``nz_data[514]`` to a nonzero station's skid register, and
``make targets`` with that power report met all 22 targets: 1,798 hold
buffers against at most 3,000 and 22.37 mW, 17.5% under 27.103 mW. The
record runs (*Release 1.4.1: the record runs*) and the release run give
the figures of the release.
