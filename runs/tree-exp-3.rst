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

The two-way split is therefore not enough and was not kept.

Three further tries followed on the same database and in the same way.

- Legs of 50 µm. Each group buffer farther than 50 µm from the branch buffer got a chain of its own, with a ``BUFx16f`` repeater every 50 µm or less on the straight line between them (11 repeaters).
- The same with legs of 40 µm, repeaters also on the group nets between each group buffer and its far taps, and a limit on the gate delay loop: a gate is delayed only while its latest register stays 25 ps inside the latest register outside the gated branches.
- Legs of 50 µm on the branch alone, with the same limit on the gate delay loop.

.. list-table:: clk_core at the end of the tree stage, global-route parasitics, all tries
   :header-rows: 1

   * - Tree
     - Slow: earliest, mean, latest register (ps)
     - Slow: macro offsets (ps)
     - Fast: macro offsets (ps)
     - Fast: pins later than -40 ps
   * - route-23
     - 305.5, 330.9, 351.0
     - -75.5 to -56.3
     - -58.9 to -33.7
     - 6
   * - split branch
     - 303.1, 330.9, 367.8
     - -84.8 to -43.6
     - -64.0 to -36.0
     - 5
   * - legs of 50 µm
     - 308.6, 334.8, 358.0
     - -72.4 to -56.5
     - -69.4 to -38.1
     - 2
   * - legs of 40 µm, group nets too, gate limit
     - 305.0, 330.1, 358.4
     - not estimated; two pins 30 and 38 ps late at the stage's own check
     - not estimated
     - not estimated
   * - legs of 50 µm, gate limit
     - 287.7, 330.4, 351.5
     - -65.0 to -23.0
     - -66.2 to -41.8
     - 0

Legs of 50 µm did what the wire share predicts. The far pins kept their slow-corner offsets and came about 10 to 20 ps earlier at the fast corner, since their delay moved from wire into repeaters. With repeaters on the group nets as well, the far taps of a group came later than their group mates, and two pins (bank pair 3 low and bank pair 6 low) ended 30 and 38 ps late at the slow corner, which the delay loop cannot correct.

The gate limit did not hold the latest register in the second of these tries, where scheduler entry 10's gate still took a third delay buffer (358.4 ps). In the third it held the latest register at 351.5 ps, but it left entry 8's gate without a delay, whose registers then came at 287.7 ps, so the spread rose from 45.6 to 63.8 ps. Route-23's 45.6 ps here became 61.6 ps of skew on sign-off's parasitics, so that tree would likely miss the 80 ps skew target. In the same try bank pair 6 high came 23.0 ps before the mean at the slow corner and 45.5 ps before it at the fast one, a slow-corner lateness that the other pins do not show and that was not traced.

None of the tries was taken to routing. Legs of about 50 µm on the branch are the part to keep. A gated branch spends up to 60 ps inside its own tree (entry 8 in the split try: 295 ps at the output of its root buffer and 355 ps at one leaf buffer), so the gate delay loop cannot hold both the earliest and the latest register while that spread stands, and the gated trees themselves need balancing first.
