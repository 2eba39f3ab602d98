Tile clock tree: gated registers on the early branch
====================================================

The first tree built the trees behind the 49 clock gates in the same call
as the early branch, the four taps and ``clk_axi``. The tree builder then
balanced the early branch to the clock pins of its gates and not to the
registers behind them, which sit about 100 ps further on. The early branch
reached its directly clocked registers at about 380 ps and the gated
station registers at up to 490 ps, so the port registers spread 117 ps
about their own mean at the slow corner, twice the 58.8 ps that 5% of the
period allows::

   clock check: slow, 3014 port registers, mean 380.5 ps, latest 489.9 ps, 117.4 ps from their mean, 77.4 ps before the mean of all
   clock check: FAIL port registers spread 117.4 ps, over 58.8 ps
   clock check: fast, 3014 port registers, mean 229.9 ps, latest 294.8 ps, 64.9 ps from their mean, 56.8 ps before the mean of all

The stage now builds the trees behind the gates in a call of their own
first. The second call finds their delay already in place and balances the
branches above against it. The port registers then lie within 12 ps of
their mean at the slow corner and 11 ps at the fast one.

===================================  ===============  ===============
Figure, slow corner unless named     one call         gates first
===================================  ===============  ===============
port registers, about their mean     117.4 ps         15.8 ps
same, fast corner                    64.9 ps          10.9 ps
latest port register                 489.9 ps         351.4 ps
mean of all registers                457.9 ps         440.9 ps
worst setup slack                    +47.0 ps         +77.1 ps
worst hold slack, fast corner        +10.6 ps         +9.2 ps
===================================  ===============  ===============

Both columns are the same placement, routed and extracted, with the lane's
routed views. The clock check of the flow reads these figures, and
sign-off's own clocks check was not run on the first tree.

What is still unmet
-------------------

The early branch reaches its latest register at 351 ps at the slow corner,
against the 250 ps of the specification (323 ps after the next synthesis
of the top). It serves 3,014 of the top's
7,589 registers on ``clk``, spread up to 280 um east of the pins. Every
register that a ``clk`` port reaches is on it, and ``res_ready`` reaches
the result stations next to the merge through the merge's combinational
ready, together with their two clock gates and 74 data bits each. The path
to a gated station register is the root, about 190 um of wire to the
middle of the branch, four to five buffers, the clock gate and two more
buffers.

The sign-off bar on port registers is held against the mean of all the
top's registers, and the early branch lies about 100 ps before that mean. The
check ``port_skew`` therefore fails unless the early branch registers are
listed as clocked apart for pin timing, and the port budgets, which count
from that mean, give the input ports that much less and the output ports
that much more. Both were left as they are.

Sign-off's clocks check on the routed tile (``--only slack,electrical,clocks``)
agrees in kind and is smaller in size, since its extraction makes the
trunk faster::

   fail port_skew/func/SS/clk: 0.071858 ns (at most 0.0588), lane_scan_in[4]$_DFF_P_/CLK at 0.2561, mean 0.3279; 572 of 1830 port registers over

Slack and the electrical checks pass there, with 89 ps of setup and 8.8 ps
of hold.

