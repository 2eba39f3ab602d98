Tile placement: repair effort
=============================

The first placement of the tile with its complete top missed setup by
71 ps at the slow corner, 6% of the 1,176 ps period. The misses were the
lane scan chains at the tile ports and a result station near the middle
of the spine feeding the merge at the west end. Setup repair stopped early. Its log
said that room was not short but further steps gained less than they
cost, at a price of 2.2% of area for 1% of the period (the lines are in
``tools/tile_excerpts.log``).

The spine is about a tenth full, so cell area costs next to nothing there.
Repair now runs at high effort and values 1% of the period at 20% of area
(the router hook ``tools/hooks/tile_repair.tcl``).

=========================  ===========  ===========  ==================
Run                        WNS (ps)     TNS (ps)     top cell area um2
=========================  ===========  ===========  ==================
default repair             -70.9        -546         6,755
area for slack, high       -59.3        -321         6,817
=========================  ===========  ===========  ==================

After the change every failing endpoint is a scan port of a lane chain.
The station path to the merge met. Both runs used lane views written from
a placed lane of 158 um, before the lane grew to 198 um, and an ideal clock.
The SLVT share of the top's placed cells rose from 2.7% to 3.6%.
