tree-exp-4: clock gates at the leaf level of the core tree
=========================================================

On sign-off's parasitics of run route-23 the latest core register arrives at 345.7 ps at the slow corner, 4.3 ps inside the insertion limit of 350 ps, and it lies behind the clock gate of scheduler entry 2. Read with ``make tree-estimate`` on route-23's tree-stage database, the core's registers arrive from 305.5 to 351.0 ps, and there the latest are ungated registers of the data-in read port, with the gated ones up to 348.2 ps. The tree stage (``flow/cts.tcl``) ran on route-23's placed database on 3 threads, once for each try, and each database was read with ``make tree-estimate`` at both corners, also on 3 threads. The estimate's report now lists the cells and the delay of each stage for the latest registers, every gate with its registers, and the macro pins outside 15 ps of their offset. These are tree-stage figures on global-route parasitics, and not sign-off figures.

Cause
-----

An ungated register lies seven cells below the clock port: the port buffer, one trunk stage, the register root, two levels of the balanced top, a leaf driver and a leaf buffer. A gated register of the scheduler lay ten cells below it. The tree builder hung the 29 gates of ``clk_core`` on a tree of their own, whose root stood at (34, 112), 110 µm north of the port, and whose branches ran back south to the scheduler entries beside the port. The gate delay loop put delay buffers ahead of the gates (29 gates at its first step, then 17, 5 and 2), and below each gate the tree builder built two or three levels over the entry's 58 registers, which are spread over 40 µm and more of the south band. On sign-off's parasitics the latest register spent its time as follows.

.. list-table:: Latest core register of route-23, slow corner, sign-off's parasitics (``make clock-groups``): output arrival of each cell (ps)
   :header-rows: 1

   * - Cell
     - Arrival
     - Stage
   * - port buffer ``clkbuf_port_clk_core14731``
     - 30
     - 30
   * - gate tree root ``clkbuf_0_clk_core`` at (34, 112)
     - 93
     - 63
   * - gate tree, second level
     - 119
     - 26
   * - gate tree, leaf ``clkbuf_leaf_5_clk_core``
     - 163
     - 44
   * - two gate delay buffers
     - 207
     - 44
   * - gate of scheduler entry 2
     - 227
     - 20
   * - the tree builder's root below the gate
     - 254
     - 27
   * - its second level at (82, 22)
     - 307
     - 53
   * - leaf buffer and clock pin
     - 345.7
     - 38.7

The port net also carried the gate tree's root, 110 µm from the port buffer, so the first trunk stage of the register tree took 65.6 ps on global-route parasitics.

Fix
---

Each gate of ``clk_core`` is cloned before the tree is built, once for each cluster of at most 24 of its registers within 30 µm of the cluster's centre, split by the median across the longer side of their box (``clone_clock_gates`` in ``flow/clock_leaves.tcl``). A clone has the same clock, enable and test-enable nets as its gate, stands at its cluster's centre, and drives the cluster directly. After the tree builder has run, its buffers below the gates and the whole gate tree are removed, and the gates become leaves of the register tree, hung on the nearest leaf driver with room like the leaf buffers (``flatten_gated_branches``, and ``reembed_tree`` in ``flow/clock_embed.tcl``). The 29 gates became 145. The tree gets one leaf driver more for each 12 leaves over the tree builder's 32 drivers, seeded on the leaf farthest from any driver, 37 drivers in all. The gates are set to ``ICGx5`` in SLVT, whose clock pin loads a leaf driver as a ``BUFx16f`` does, and the gate delay loop puts a ``BUFx4f`` ahead of an early gate instead of a ``BUFx2``.

Tries, in order:

1. Clones of ``ICGx8DC`` for clusters within 20 µm: 209 gates, more than the 32 leaf drivers hold at 14 each, so the stage stopped. Within 30 µm there were 145 gates on 32 drivers of up to 14 leaves. The gate delay loop's ``BUFx2`` ahead of an ``ICGx8DC`` took 62.2 ps, and the delayed gates overshot.
2. One leaf driver more for each 12 leaves (37 drivers) and a ``BUFx4f`` as the gates' delay cell. No gate was early at any step of the loop. The latest registers sat behind the south band's gates, whose leaf drivers carried up to twelve ``ICGx8DC`` clock pins of 5.9 fF.
3. ``ICGx5`` gates (2.2 fF at the clock pin). This is the committed tree.
4. Clusters of at most 12 registers: 183 gates on 40 drivers. The balanced top then split the 40 drivers so that one of its second-level buffers drove a leaf driver far off, with 103.7 ps on that stage, and the latest register came at 376.1 ps. Not kept.
5. Try 3 with a ``BUFx16f`` repeater every 50 µm on the early macro branch's legs (11 repeaters), as in tree-exp-3. The tree stage's own check found 11 macro pins off their offsets, eight of them 30.2 to 37.3 ps late at the slow corner (bank pairs 3 low, 5, 6 low and 7 and the emulator FIFOs), which the delay loop cannot mend, since it only adds delay. Why the legs came out so much slower than in tree-exp-3 was not traced. The try was not estimated and not kept.

Results
-------

.. list-table:: clk_core at the end of the tree stage, global-route parasitics, ``make tree-estimate`` (ps)
   :header-rows: 1

   * - Tree
     - Slow: earliest, mean, latest, spread
     - Slow: gated registers
     - Slow: macro offsets, misses
     - Fast: earliest, mean, latest, spread
     - Fast: gated registers
     - Fast: macro offsets, later than -40, misses
   * - route-23
     - 305.5, 330.9, 351.0, 45.6
     - 305.5 to 348.2
     - -75.5 to -56.3, 4
     - 216.4, 243.9, 277.4, 61.0
     - 216.4 to 277.4
     - -58.9 to -33.7, 6, 7
   * - 1
     - 288.1, 318.3, 348.1, 60.0
     - 302.0 to 345.8
     - -66.1 to -42.8, 1
     - not estimated
     -
     -
   * - 2
     - 294.3, 312.2, 341.5, 47.2
     - 298.7 to 341.5
     - -71.6 to -42.1, 3
     - not estimated
     -
     -
   * - 3
     - 288.7, 310.5, 335.2, 46.6
     - 297.4 to 335.2
     - -73.2 to -43.6, 3
     - 208.3, 226.9, 246.3, 38.0
     - 214.2 to 243.2
     - -62.8 to -29.2, 9, 11
   * - make groute build
     - 286.7, 308.5, 341.1, 54.4
     - 292.8 to 339.9
     - -69.1 to -41.4, 0
     - 206.0, 223.8, 251.8, 45.7
     - 211.2 to 239.4
     - -54.2 to -2.8, 17, 21
   * - 4
     - 289.9, 327.3, 376.1, 86.2
     - 302.7 to 350.9
     - -82.8 to -60.9, 12
     - not estimated
     -
     -

A miss is a macro pin more than 15 ps from its offset of -55 ps. The tree stage aims 10 ps earlier than the schedule, so a pin at -70 to -73 ps is a miss on this count and on target for the stage. With try 3 the latest register comes 15.8 ps earlier at the slow corner and 31.1 ps earlier at the fast one, the mean 20.4 and 17.0 ps earlier, and the spread is 1.0 ps wider at the slow corner and 23.0 ps narrower at the fast one. The latest register is 14.8 ps inside 350 ps, short of the 20 ps aimed at. At the fast corner nine core-side macro pins come later than -40 ps against six. Bank pairs 1 high, 2 high, 2 low and 3 high are new among them and 1 low has left, and the misses at that corner rise from 7 to 11. The register mean came 17 ps earlier there, while the early branch, which hangs on the trunk and whose delay is mostly wire, changed little. That is the gap that tree-exp-3's repeaters were to close, and try 5 shows that they overshoot at the slow corner on this tree.

The gate delay loop is quiet on try 3: at step 0 two gates were early, and none after, against 29, 17 and 5 gates at steps 0 to 2 in route-23's tree stage.

The latest registers of each tree at the slow corner spend their time as follows (output arrival of each cell less that of the cell above, the first row from the port).

.. list-table:: Latest core registers at the slow corner, tree stage, global-route parasitics: delay of each stage (ps)
   :header-rows: 1

   * - Stage
     - route-23, latest (ungated, ``u_din_read.data[25]``)
     - try 3, latest (gated, scheduler entry 4)
     - try 3, latest ungated (``scan_lockup_10_6``)
   * - port buffer
     - 31.6
     - 31.6
     - 31.6
   * - trunk stage ``clkbuf_regs_0_clk_core``
     - 65.6
     - 50.7
     - 50.7
   * - register root
     - 41.1
     - 39.9
     - 39.9
   * - top, first level
     - 62.7
     - 56.3
     - 56.3
   * - top, second level
     - 54.6
     - 47.4
     - 52.1
   * - leaf driver
     - 42.1
     - 43.4
     - 41.3
   * - leaf buffer, or the gate
     - 47.4
     - 54.2 (``ICGx5``, 19 registers)
     - 44.8
   * - leaf net to the clock pin
     - 5.9
     - 11.6
     - 10.9
   * - clock pin
     - 351.0
     - 335.2
     - 327.6

In route-23's tree stage the earliest register, behind scheduler entry 14's gate, came through the gate tree in these stages: port buffer 31.6, gate tree root 68.6, its second level 28.5, its leaf 44.7, two gate delay buffers 21.6 and 25.0, the gate 21.2, the tree builder's root below the gate 27.7, its leaf buffer 35.0 and the leaf net 1.7, 305.5 ps in all. The latest gated branch there, scheduler entry 13, had its gate's clock pin at 258.2 ps and its registers at up to 348.2 ps. In try 3 every gate drives its registers with no buffer below it. The gates with 19 to 21 registers come last (up to 335.2 ps) and those with two to five first (about 300 ps), so a gate's load now sets its place in the spread. Smaller clusters (try 4) gave more leaf drivers, and the balanced top split them badly.

Global route
------------

``make groute THREADS=3`` at 15a2b74 built the tree stage again from route-23's placed database, repaired the tree stage and routed it globally. With the same scripts and thread count the tree builder gave a slightly different tree from try 3's (root at (86.8, 117.5) against (86.8, 119.1) µm, 291 against 298 loads moved between leaf drivers), and the gate delay loop found 5, 2, 2, 1 and 1 gates early at its first five steps. Read with ``make tree-estimate``, that tree's registers arrive from 286.7 to 341.1 ps at the slow corner (mean 308.5 ps, spread 54.4 ps, no schedule miss), and from 206.0 to 251.8 ps at the fast corner (mean 223.8 ps, spread 45.7 ps), where its core-side macro pins lie from -54.2 to -2.8 ps against the mean, 17 of them later than -40 ps, with 21 misses against route-23's 7. Its latest register is ungated and lies behind a leaf split buffer (``clock_leaf_split_2``, 50.8 ps) on a leaf driver whose stage took 60.7 ps, and its earliest lies behind one of the added leaf drivers, which carries few leaves. So this build leaves 8.9 ps under 350 ps and widens the slow-corner spread by 8.8 ps against route-23's tree stage, where try 3 left 14.8 ps and widened it by 1.0 ps. Neither reaches the 20 ps aimed at.

.. list-table:: Repair and global route, route-23 against this run
   :header-rows: 1

   * - Figure
     - route-23
     - tree-exp-4
   * - setup / hold after the tree stage's repair (ps)
     - +40.13 / +9.54
     - +40.56 / +9.70
   * - hold buffers of the tree stage's repair, functional / shift
     - 3,081 / 751
     - 3,889 / 412
   * - global route: overflow, wire length
     - 0, 848,005 µm
     - 0, 849,618 µm
   * - setup before repair at global route (ps, endpoints)
     - -47.0, 463
     - -63.8, 639
   * - setup / hold after repair at global route (ps)
     - +40.25 / +10.01
     - +40.61 / +10.02
   * - hold buffers at global route
     - 331
     - 308

Global routing ended with no overflow in any layer, and repair closed setup and hold as in route-23. The tree stage's repair put 808 more hold buffers into the functional mode and 339 fewer into the shift mode, 446 more in all with global route's.

Not checked
-----------

- Sign-off's equivalence check was not run on a database of this tree. The clones take the gate's cell with the same clock, enable and test-enable nets, which the check handles as cloned gates, but that is not shown by a run.
- Try 5 was judged by the tree stage's own schedule check alone. Tries 1, 2 and 4 were not estimated at the fast corner.
- The tree was not routed in detail and not read on sign-off's parasitics, so the figures above do not show how much of the 14.8 ps holds after routing. Route-23's tree stage read 5.3 ps later at its latest register than its routed block did on sign-off's parasitics, but the latest register there was ungated, and on sign-off's parasitics gated.
- The schedule at the fast corner got worse on both builds of this tree, and far worse on the make groute build. The early macro branch needs its delay in cells before this tree is routed, and try 5's repeaters did not give that.
- The USB tree's own gates (the ingress command and descriptor FIFOs) stay on the tree builder's gate tree.

Where the changes stand
-----------------------

The commits named above were made outside the main line. Their tree changes (``flow/clock_embed.tcl``, ``flow/clock_leaves.tcl``, ``flow/cts.tcl`` and ``flow/skew_schedule.tcl``) are kept as ``runs/tree-exp-4.patch``, which applies to db220a5, and are not in the released flow, since the tree was not routed, its skew and fast-corner schedule came out worse than route-23's, and sign-off's equivalence check was not run on the cloned gates. The extended report of ``make tree-estimate`` is in the main line. Two builds of this tree from the same scripts differed by 6 ps at the latest register; the cause was not looked for.
