Tile: cells that layout adds
============================

Runs ``tile_signoff_pins``, the tile built on the lane with cut supply
pins and the shortened solve tail, and ``tile_release_1_0``, the release
build, whose layout stages time the lanes by their budget view. The count comes from
``scripts/cell_count.py``, which takes the instance names that each step
of the flow gives and fails on a name of no known kind. Fill, decap and
tap cells and the lanes are left out.

Synthesis gave the top 27,088 cells and the final layout holds 70,326.
Layout added 46,200 cells and took out 2,978 of the synthesized ones, by
kind and stage:

===============================  ==============  ==============  =============  ===============  ======  ===========
Kind                             7_global_place  9_detail_place  10_clock_tree  11_global_route  13_eco  In the last
===============================  ==============  ==============  =============  ===============  ======  ===========
synthesized logic                                -57             -2,921                                  24,110
timing rebuffering in placement  +13,039         -1,374          -181                                    11,484
slew and load buffers                            +402            -10            +22,330                  22,722
wire-length buffers                              +35             -1                                      34
hold buffers                                                     +1,975         +1,121           +4,244  7,340
port buffers                                     +489                                                    489
remapped logic                                   +54             +3,428                                  3,482
split and cloned logic                                                                                   0
clock tree buffers                                               +662                                    662
tie cells                                                                                                0
register copies                                  +3                                                      3
all cells                        40,127          39,679          42,631         66,082           70,326  70,326
===============================  ==============  ==============  =============  ===============  ======  ===========

Hold padding is a sixth of what was added (7,340 buffers), so it is not
the main cost. Of it, 1,975 buffers come with the clock tree, 1,121 at
global route and 4,244 in the ECO on the routed layout's extraction. The
clock check of the same run puts the top's port registers 40.7 ps from the
mean arrival of its registers at the slow corner and 23.0 ps at the fast
one, and the worst hold slack into the lanes at 40.7 ps, so the padding
does not come from the port registers' clock. Most of it sits on the
spine's register-to-register paths through the stations and the
crossbar's queues, where the fast corner's clock spread of 205 to 367 ps
leaves short paths between far branches.

Half of what was added comes from the repair of design rules at global
route, which inserted 22,330 buffers in 20,706 nets. The repair's
messages stand in ``tools/tile_excerpts.log``.

Only a few nets broke a slew limit there. The rest were buffered for the
router's own margins on long nets and on nets that end at or cross the
lanes, whose pins stand up to 385 um from the crossbar. These buffers are
left in, and no setting was found that keeps the margin on the nets into
the lanes while dropping it on the others. Release 1.1 found the cause, a
buffering for crosstalk that no limit asks for, and turned it off
(``runs/tile_repair_buffers.rst``). The placement's timing repair
adds another 11,484.

The release build times the lanes by their port budget in its layout
stages (``runs/flat_timing.rst``). Its top holds 68,903 cells against
27,133 synthesized, and hold padding rises to 11,164 buffers, because the
budget asks every port path of the top to arrive no earlier than the
lane's mean clock arrival, which the lanes' own views did not ask:

===============================  ==============  ==============  =============  ===============  ======  ===========
Kind                             7_global_place  9_detail_place  10_clock_tree  11_global_route  13_eco  In the last
===============================  ==============  ==============  =============  ===============  ======  ===========
synthesized logic                                -158            -3,517         -21                      23,437
timing rebuffering in placement  +12,766         -107            -945           -1,834                   9,880
slew and load buffers                            +148            -28            +18,453                  18,573
wire-length buffers                              +395            -216           -30                      149
hold buffers                                                     +3,573         +2,452           +5,139  11,164
port buffers                                     +488                           -15                      473
remapped logic                                   +141            +4,505         -14                      4,632
split and cloned logic                                                                                   0
clock tree buffers                                               +592                                    592
tie cells                                                                                                0
register copies                                  +3                                                      3
all cells                        39,899          40,809          44,773         63,764           68,903  68,903
===============================  ==============  ==============  =============  ===============  ======  ===========

The specification's planned size of 15,000 top cells counted synthesis
alone. Its Lane count section now gives the size as placed, from the
release build.
