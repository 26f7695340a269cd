eco-gates-1: a clock gate of its own for a register far from its gate clone
===========================================================================

Sign-off failed run release-5 on one clock pin: at the typical corner ``u_stream_scheduler.g_entry[12].u_entry.sequence_number[7]`` had 68.0 ps of slew against the 60 ps limit. Its gate clone ``u_icg_4`` (``ICGx5``) stood at (60.3, 32.9) µm and drove two registers, at (57.2, 42.9) and (83.3, 22.7) µm, 46 µm apart: the tree stage splits a gate's registers into clusters whose registers lie within 30 µm of the cluster's centre, and sets the clone at that centre, so a clone can drive a register 33 µm away. On release-5's final database 51 registers lay more than 25 µm from their gate (Manhattan, cell origins), 22 more than 28 µm and 12 more than 30 µm. The ECO's leaf split (``split_far_leaves``, 35 µm) took only the two sinks beyond 35 µm, and below the gate, a buffer's delay later.

Fix: the ECO gives every register more than 25 µm from its gate a gate of its own, a copy of that gate with the same clock, enable and test-enable nets, set beside the register and hung on the same leaf driver, so the register keeps its depth (``clone_far_gate_sinks`` in ``flow/eco.tcl``, kept as runs/eco-gates-1.patch against f1d27b6). The run copied build c4's folder (run release-5) and ran ``make gds THREADS=6`` at 31f9165 (c5fd610 with the patch), which redid the ECO from c4's detailed route.

- Round 1: 59 registers took a gate of their own. With the same hold lists as release-5 (929 buffers before 682 endpoints), sign-off's check of the round found setup +3.0 ps and hold -30.8 ps at the fast corner on 11 endpoints, the worst from ``g_entry[4].din_count[2]`` to ``g_entry[4].in_order`` (scan input), since a moved register's clock now came earlier or later than the hold lists had assumed. Its route ended with no router marker.
- Round 2: no register was left more than 25 µm from its gate; 97 hold endpoints were listed at the fast corner and took 136 buffers (303 cells added, resized or moved). Sign-off's check passed at the 3 ps margin, and the route ended with no router marker. After it, on sign-off's extraction: setup +25.3 ps and hold +7.2 ps (fast corner), against release-5's +26.0 and +3.3 ps.

``signoff run signoff/uasp.toml --only clocks,slack,electrical --out /var/cache/uasp-c6-so`` on the result passed all three: ``clocks`` 19 of 19, the worst clock-pin slew at the typical corner 45.8 ps (release-5: 68.0 ps), setup +25.3 ps, hold +7.2 ps at the fast corner in both modes and +9.9 ps in shift mode at the slow corner. But the project's clock report on the same extraction (``scripts/clock_report.tcl``, slow corner) finds the core tree worse: ``clk_core`` 261.4 / 288.6 / 350.0 ps with 88.6 ps of skew, against release-5's 336.5 ps and 75.1 ps, so both the insertion and the skew limits are missed. The schedule table of ``make views RUN=eco-gates-1`` shows why: 191 of the credit loop's 1,013 registers lie outside 15 ps at the slow corner, up to 61.4 ps late (release-5: 60, up to 23.9 ps). Each new gate hangs on the old gate's leaf driver and stands beside its register, more than 25 µm from the old gate; the likely cause, not traced path by path, is that the new gate's clock input then sits at the end of a longer wire from that driver, so the registers it takes come later. The step therefore trades the slew for the insertion delay and skew, and is not taken into the flow. A gate of its own hung on the leaf driver nearest to its register, or a tighter cluster reach at the tree stage, would keep the register's clock near the mean; neither was tried. The full sign-off, the views check, the drop-in top and the other own checks were not run on this database.

The patch is not in the head's flow, and its database was not judged by a full sign-off run or by the project's own checks in this run.
