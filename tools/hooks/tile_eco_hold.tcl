# Tile ECO hold repair aimed at its margin

# The router's hold repair pads every end that misses the margin some 7 to 9 ps past it, and also
# pads ends that meet the margin narrowly. On the routed tile that took 1,387 buffers for 17 ends
# that missed, and left every end at 10.8 ps or more on the flow's extraction. These options pad
# the ends that miss to the margin alone.
set ::eco_hold_options {-hold_beyond 0 -hold_missed_only}
