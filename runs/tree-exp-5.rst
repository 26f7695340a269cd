tree-exp-5: the core tree on the M7 supply pins' placement
==========================================================

Run supply-2 built the M7 supply pins (``runs/supply-1.patch``, committed as 2bbd7dc) on 4 threads, and its tree stage estimated the latest core register at 351.6 ps at the slow corner. A build of 2bbd7dc on 6 threads (build c1) gave a placed database equal to supply-2's by its fingerprint, but its tree stage put the core register mean at 359.0 ps against 327.6 ps on global-route parasitics (the stage's own schedule report): the gate delay loop found all 29 scheduler gates early at its first two steps, 24 at the third and 8 at the fourth, against 29, 15 and 2 in supply-2, and the two trees already differed before it, in the re-embedding of the leaf drivers (124 of 291 loads hung on another driver against 144). The tree stage therefore does not repeat across thread counts, and the room that the tree must leave for the spread between builds is of the order of 30 ps at the mean. Build c1 was stopped in its repair stage and not routed.

This run tried three trees on that placed database (supply-2's ``4_place.odb``, equal to c1's), each with ``flow/cts.tcl`` run alone in a build folder of its own, then ``make tree-estimate`` at the slow and the fast corner. These are tree-stage figures on global-route parasitics, not sign-off figures. The tree stage aims the macro pins 10 ps earlier than the schedule, so a pin at -65 to -73 ps is on target at this stage.

- t1: the plain tree with a ``BUFx16f`` repeater every 50 µm or less on each leg of the early macro branch, from the branch buffer to each group buffer (as in tree-exp-3), 4 threads.
- ta: runs/tree-exp-4.patch (the scheduler's gates cloned per cluster of at most 24 registers within 30 µm, set to ``ICGx5``, and hung on the register tree's leaf drivers), 6 threads.
- tb: ta with a ``BUFx24`` repeater every 80 µm or less on the macro branch's legs, 6 threads.

.. list-table:: clk_core at the end of the tree stage, global-route parasitics, ``make tree-estimate`` (ps)
   :header-rows: 1

   * - Tree
     - Slow: earliest, mean, latest, spread
     - Slow: stage check misses
     - Fast: earliest, mean, latest, spread
     - Fast: macro misses
   * - supply-2 (plain, 4 threads)
     - 289.3, 327.6, 351.6, 62.2
     - 1
     - 209.5, 241.6, 262.7, 53.2
     - 10
   * - c1 (plain, 6 threads)
     - mean 359.0 (the stage's own report; not estimated)
     - 2
     - not estimated
     - not estimated
   * - t1 (legs of 50 µm, BUFx16f, 4 threads)
     - 305.3, 327.7, 362.5, 57.2
     - 4 (bank pairs 3 low, 6 low and 7, 32.0 to 38.9 ps short of the early offset)
     - 221.2, 242.3, 268.9, 47.7
     - 9
   * - ta (gates at the leaf level, 6 threads)
     - 291.9, 315.8, 369.2, 77.3
     - 0
     - 211.2, 230.3, 259.9, 48.7
     - 13
   * - tb (ta with legs of 80 µm, BUFx24, 6 threads)
     - 288.6, 311.7, 348.2, 59.6
     - 2 (both early, -72.5 and -70.3 ps)
     - 207.8, 226.7, 272.3, 64.5
     - 5

In t1 the branch reached the far groups, 206, 161 and 115 µm from the branch buffer, over 4, 3 and 2 repeaters of about 20 ps each, so those pins came late at the slow corner with no delay buffer, which the delay loop cannot mend since it only adds delay. At the fast corner the north bank pairs 1 to 3 moved inside 15 ps, but bank pair 5 and both emulator FIFOs' core-side clocks moved out, so the misses went from 10 to 9 only. In tb the same legs took 2, 2, 1, 1 and 1 ``BUFx24`` repeaters, 21 core-side pins were early at the loop's first step against 10 in ta, and at the fast corner four far staging pins (bank pairs 3 low, 6 low and 7, -33.2 to -39.4 ps) and the USB ingress high write clock (-21.4 ps against 0, as in every run since route-20) remain outside 15 ps.

The latest registers spent their time as follows (slow corner; output arrival of each cell less that of the cell above, the first row from the port).

.. list-table:: Latest core register, slow corner, tree stage (ps)
   :header-rows: 1

   * - Stage
     - supply-2: scheduler entry 16 ``in_order``, 351.6
     - tb: scheduler entry 12 ``sequence_number[7]``, 348.2
   * - port buffer
     - 31.7
     - 31.4
   * - trunk stage (supply-2: the port net's far end, which also fed the gate tree)
     - 68.3
     - 51.3
   * - register root
     - (gate tree) 28.4
     - 39.7
   * - balanced top, first level
     - (gate tree leaf) 48.8
     - 51.6
   * - balanced top, second level
     - two gate delay buffers, 45.6
     - 60.2
   * - leaf driver
     - gate ``ICGx4``, 21.1
     - 53.2
   * - gate (tb: clone ``ICGx5`` driving its cluster)
     - the tree builder's root below the gate, 25.6
     - 39.0
   * - below the gate
     - second level 35.2, leaf split 46.6, pin 0.3
     - pin 21.8

In tb a gated register lies eight cells below the port, as an ungated one does, and the gate delay loop found 13, 5 and 2 gates early at its first three steps. The latest registers are now those whose clone drives its registers over up to 30 µm of wire (21.8 ps to the pin) from a leaf driver on the balanced top's slowest branch (``clkbuf_top_2_1``, 60.2 ps). At the fast corner the latest register is again a clone's (scheduler entry 6, 272.3 ps, 28.4 ps from the clone to the pin), since the wire to the pin keeps its delay there. The balanced top's two levels (51.6 and 60.2 ps on this path) are now the largest stages below the trunk.

tb was committed as fbb9e3c, and two clean builds of it began on 6 threads (release-5, builds c2 and c3, equal to each other up to the tree's repair stage). Their tree stage did not equal tb's: tb had run on supply-2's placed database, which equals c2's by its fingerprint (cell count, area and placement checksum) but was written by a 4-thread build, and the tree stage on c2's own database came out 12 cells smaller with the latest core register at 373.5 ps (slow, ``make tree-estimate``), an ungated register of the resequencer behind ``clkbuf_leaf_255``, whose stage took 99.4 ps. Its leaf driver ``clkbuf_5_25_0`` stood at (60.3, 24.8) and drove 13 leaves spread over x = 60 to 140 and y = 6 to 153 µm: the greedy assignment in ``reembed_level`` (``flow/clock_embed.tcl``) gives each leaf its nearest driver with room, so once the drivers near the scheduler were full the last leaves went to any driver with room however far, and a driver whose middle then fell on a macro was moved to its nearest leaf.

Three fixes were tried on c2's placed database, on 6 threads, with the same estimate (build c3 was stopped to free its threads):

- td: a leaf whose driver lies more than 30 µm further than its nearest driver goes to its nearest driver over the capacity (``leaf_overflow_um``). 55 leaves went over capacity in the last round, and the farthest leaf stood 50.8 µm from its driver.
- te: td, with each driver planned for three loads fewer than its capacity of 12 (``driver_spare``): 49 drivers against 37, 7 leaves over capacity, the farthest leaf 35.4 µm from its driver.
- tf: a limit of 20 µm and two loads to spare: 44 drivers, 19 leaves over capacity, the farthest leaf 42.7 µm from its driver.

.. list-table:: clk_core at the end of the tree stage on release-5's placement, global-route parasitics, ``make tree-estimate`` (ps)
   :header-rows: 1

   * - Tree
     - Slow: earliest, mean, latest, spread
     - Fast: earliest, mean, latest, spread
     - Fast: macro misses
   * - c2 (fbb9e3c)
     - 292.3, 311.1, 373.5, 81.2
     - 206.9, 226.1, 288.9, 81.9
     - 9
   * - td
     - 294.4, 325.2, 355.2, 60.8
     - 216.3, 242.3, 272.6, 56.3
     - 5
   * - te
     - 279.6, 311.0, 339.1, 59.5
     - 203.1, 227.0, 249.6, 46.5
     - 9
   * - tf
     - 273.2, 307.0, 339.6, 66.4
     - 200.2, 236.2, 293.5, 93.4
     - 5

In td the overloaded drivers of the south band took 58.7 ps to a gate clone, and the mean rose by 14 ps; with spare room (te) the latest register came 34.4 ps earlier than c2's at the slow corner and 39.3 ps at the fast one, with the spread at 59.5 and 46.5 ps. te's fast-corner misses are the far staging pins (bank pairs 3 low, 5, 6 low and 7, -28.8 to -39.3 ps), both emulator FIFOs' core-side clocks (-36.5 and -38.8 ps) and the USB ingress high write clock (-21.1 ps against 0). te was committed as f1d27b6 and built again from an empty folder (build c4 of run release-5). td and tf are not kept.

Build c4's own tree stage did not equal te's either, although its placed database is byte for byte the one that te read (all four placed databases named here have the same SHA-256): the re-embedding hung 326 of 439 loads on another driver against 336, and its farthest leaf stood 44.7 µm from its driver against 35.4 µm. Its estimate read 283.8, 314.7, 338.1 and 54.3 ps at the slow corner, within a few ps of te's, so the fix holds across that difference. Builds c2 and c3, started together, were equal at every stage up to the tree's repair, as the builds of runs rebuild-1 and release-4 had been, but a tree stage run on its own on the same input has twice come out different. One cause that the scripts own was found and not changed in this release: ``reembed_tree`` and ``reembed_level`` sort the drivers with ``lsort -unique`` on their database handles, whose text is a memory address, so the drivers' order, and with it the greedy assignment's ties, can follow the memory layout of the session. That would make the tree stage repeat only where the layout repeats. It was not tested whether this is the whole cause.
