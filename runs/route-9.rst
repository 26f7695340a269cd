route-9: a reworked tree stage (experiment, not adopted)
========================================================

Run route-9 ran ``make route`` on 8 threads and then ``make signoff`` on 4 threads at 77ded74, in a checkout of its own whose build folder took synthesis, floorplan, power grid and placement from run route-8's by their hashes. 77ded74 changed the tree stage in four ways, each taken from sign-off's parasitics of run route-7: a branch net (a clock buffer driving clock buffers) whose loads lie further than 40 µm from its driver gets a second driver of the same master for the far loads (18 nets, 44 buffers moved); a macro's tap buffer stands halfway between its tap and the pin instead of beside the tap; the delay stages in front of a macro clock pin are BUFx8 instead of BUFx2; and the leaf split skips the tree builder's dummy loads (37 leaves, 136 sinks moved, against 10 and 33 before).

Global routing ended without overflow and with +29.6 ps of setup before its repair. Sign-off::

    FAIL  clocks       17 of 19 items passed
            fail slew/func/TT: 67.798 ps (at most 60), u_stream_scheduler.g_entry[0].u_entry.state[2]$_DFF_P_/CLK; 1 of 10158 pins over
            fail slew/shift/TT: 67.798 ps (at most 60), the same pin
    SIGNOFF FAIL uasp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: cell_area_um2=9082.7 wire_length_um=7.3162e+05 power_mw=123.09 setup_slack_ns=0.024878 hold_slack_ns=0.005851

The project's clock report on sign-off's parasitics: clk_core's registers arrive from 304.2 to 440.4 ps at the slow corner (mean 360.1 ps, skew 136.2 ps) and from 196.5 to 312.1 ps at the fast one (skew 115.6 ps); clk_emu_tx reaches 337.1 ps at its FIFO macro (377.5 ps in route-8), and 26 macro clock pins miss their offsets at the slow corner. Setup (+24.9 ps), hold buffers (5.04% of standard-cell area) and cells (64,005) came out better than in route-8, but the core tree, which this run was to shorten, came out 21.8 ps later at its latest register and 22.3 ps wider, and one clock pin broke the slew limit. The tree's placement-parasitics estimate of the core mean had already risen from 341.9 to 353.3 ps at the tree stage. Which of the four changes costs what was not separated: the branch splits add a driver's input and a wire to nets near the root as well (the root net of the gated branches and two of its children were among the 18), which is the likeliest cause, but it was not measured. 77ded74 was taken back at 07cc4f4, so the tree stage on main is route-8's.
