Lane equivalence: netlist from another synthesis
================================================

The equivalence check proves the stitched, placed netlist against a
reference written from the RTL at the time of the check, with ``scan_en``
held low and the scan outputs removed, and the synthesis stages as hints.
It first proved the lane in 5 s. A later run, after the RTL had changed,
ended without an answer: it found reference registers without a partner
and asked for the reset to be named. The lines are in
``tools/lane_excerpts.log``.

The synthesis folder then held a netlist written after the flow's own
synthesis, from newer RTL, so the placed netlist, the stages and the
reference need not have come from the same text. Naming the reset, as the
verdict suggests, did not help: that run took 12.6 minutes and ended on
its budget. The job keeps no reset.

Synthesis now empties its stages folder before it writes, and ``make
LANE=DIR`` builds the lane in a folder of its own. Rebuilt together, the
flow and the check proved the lane again, with registers free and
``scan_en`` held at 0.

==========================  ==========================  =========
Run                         Verdict                     Time
==========================  ==========================  =========
first RTL                   equivalent                  5 s
after the RTL changed       no answer                   6 s
with the reset named        no answer (budget)          12.6 min
rebuilt together            equivalent                  5 s
==========================  ==========================  =========

Which file changed between synthesis and the check was not established.
