# Far clock leaves at the ECO stage, found as the tree stage finds them (flow/clock_leaves.tcl).
# The new buffer hangs below the leaf buffer, so that only the leaf net is rerouted.
#
# At 45 um the ECO left one leaf with 75.1 ps of clock-pin slew at the typical corner (run
# route-6), so the reach is 35 um. A split sink is clocked later by about a buffer's delay, and
# flow/eco_hold.tcl lists the data pins of the sinks to be split with that allowance, since its
# hold lists are taken before the split (run route-6: -0.4 ps on one such register).
set eco_leaf_reach_um 35
set eco_split_allowance_ps 15
source flow/clock_leaves.tcl
