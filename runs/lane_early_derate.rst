Lane early sign-off: SRAM derate
================================

The first early sign-off of the placed lane failed the constraints check
in both modes::

   FAIL  sdc          18 of 20 items passed, 142 s
     fail derate/func: fakeram_256x64 -early -cell_check, fakeram_256x128 -early -cell_check: the derate helps, by 10%
     fail derate/shift: fakeram_256x64 -early -cell_check, fakeram_256x128 -early -cell_check: the derate helps, by 10%

The constraints gave the SRAMs, which have a typical view only, 10% on
their arcs and checks in both directions. An early derate of 0.90 on a
check lowers the SRAM's hold requirement, which is optimistic. The early
derate now covers the SRAMs' arcs alone, and the late one their arcs and
setup checks. The next run passed all five groups that an early run
judges::

   PASS  sdc          20 of 20 items passed, 137 s
   SIGNOFF PARTIAL trsv_lane (not signed off): 5 passed

==================  ==========  ==========
Run                 sdc items   verdict
==================  ==========  ==========
derate on checks    18 of 20    FAIL
derate on arcs      20 of 20    PARTIAL
==================  ==========  ==========

An early run judges no slack, clock tree, routing or grid.
