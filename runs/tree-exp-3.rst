tree-exp-3: repeaters on the early macro branch
===============================================

At the fast corner, 15 core-side macro clock pins of route-23 come 15 to 31 ps later than their offset of -55 ps, because the early branch reaches the far macro groups over long nets whose delay does not scale with the corner (run schedule-corners-1). In route-23 the branch buffer ``clkbuf_macro_clk_core`` stands at (31.0, 91.3) beside the trunk's last stage and drives the six group buffers over Manhattan distances of 23, 95, 104, 117, 163 and 199 µm. This try split the six group buffers in two by the median across the longer side of their box (``split_drivers`` of ``flow/clock_top.tcl``) and put a ``BUFx24`` repeater at the centre of each half, between the branch buffer and the group buffers, in ``apply_macro_taps`` of ``flow/skew_schedule.tcl``. The change was not committed.

The tree stage (``flow/cts.tcl``) ran on route-23's placed database on four threads, and ``make tree-estimate`` read both trees on global-route parasitics, once at each corner (``TREE_CORNER``). These are tree-stage figures, aimed 10 ps early by the schedule's bias, and not sign-off figures. The report lists 21 core-side macro clock pins.

.. list-table:: clk_core at the end of the tree stage, global-route parasitics
   :header-rows: 1

   * - Tree
     - Slow: mean, latest register (ps)
     - Slow: macro offsets (ps)
     - Fast: mean, latest register (ps)
     - Fast: macro offsets (ps)
     - Fast: pins later than -40 ps
   * - route-23
     - 330.9, 351.0
     - -75.5 to -56.3
     - 243.9, 277.4
     - -58.9 to -33.7
     - 6
   * - split branch
     - 330.9, 367.8
     - -84.8 to -43.6
     - 244.3, 277.1
     - -64.0 to -36.0
     - 5

The north groups (bank pairs 1, 3 and 7) came out earlier, but the south-east group (bank pair 4 and the stores) came later, since the south half's repeater stood at (65.3, 105.6), 84 µm from that group's buffer and 114 µm from the east group's. At step 0 of the delay loop 11 pins were early against 18 in route-23, so fewer pins took delay buffers, and bank pair 4 came 11 ps late of the offset at the slow corner, where the loop cannot help. The fast-corner misses fell from 6 to 5. The latest register rose to 367.8 ps on the gated branch of scheduler entry 8, whose gate took three delay buffers in this tree against two in route-23, and whose gated tree spends 60 ps between its root and one leaf buffer. That is the same kind of branch that held the latest registers in run route-22.

The two-way split is therefore not enough and was not kept. A branch that serves both corners must bring every far group earlier without delaying the near ones, for instance with one repeater a group on the straight path from the branch buffer. The gate delay loop also needs a limit on a gated branch's latest register, not only its mean, because it can push the latest register of the clock over the insertion target. Neither was tried.
