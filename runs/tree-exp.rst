tree-exp: the core tree reworked, judged at the tree stage
=========================================================

The tree stage (``flow/cts.tcl``) was run alone on run route-8's placed database (2a90783's placement, read from its build folder) in checkouts of its own, and each result was read with ``scripts/tree_estimate.tcl``: the database is legalized and globally routed, and the clock arrivals at the slow corner are timed on global-route parasitics. On route-8's own tree-stage database this reads the core's mean 35 ps and its latest register 58 ps later than the project's clock report did on sign-off's parasitics of the routed block (373.2 against 338.6 ps, 468.7 against 410.7 ps), and its spread about 1.4 times wider. Placement parasitics, on which the tree stage had judged itself, agreed with sign-off on the mean (341.9 ps) but not on single branches. Runs 1 to 6 were read with an earlier form of the script, which ran the same commands.

Route-8's tree lost its time in three places. The trunk from the clock port to the register tree's root took 161 ps, 66 of them in the port's driving cell and the first wire of 69 µm. Below the root, the tree builder's fifth level had no branch in the north band, so 11 leaf buffers there hung on one driver up to 147 µm away, mostly on M2 and M3, and their 275 registers came 60 to 70 ps after the median. The macro taps hung two levels above the nearest leaf buffer, with their buffer beside the tap, which left two staging macros 134 µm of leaf wire.

Changes, in the order they were tried:

1. Clock buffers, root and gates in SLVT; a BUFx24 at the clock port; each leaf buffer hung on the nearest fifth-level driver with room (at most 12), and each driver moved to the middle of its leaves, eight rounds over. The first try of this moved the tree builder's dummy-load drivers as leaves and cut the clock to 2,200 registers; drivers and leaves are now told apart by level.
2. The early macro pins on a branch of their own: one buffer beside the register tree's root driving a tap buffer at each pin.
3. The branch moved up to the trunk net that feeds the register tree's first buffer, with a buffer for each group of four pins between the branch buffer and the taps. The tree builder, given the branch with ``-clk_nets``, stopped on CTS-0065, with and without ``-distance_between_buffers``.
4. Every level of the register tree moved to the middle of its loads, not only the leaf drivers.
5. Back to the leaf drivers alone, with a repeater halfway on wires longer than 60 µm into a moved driver; leaf splits beside the leaf buffer instead of below it, skipping dummy loads.
6. The macro delay buffers ahead of the tap instead of at the pin, added a step at a time on global-route parasitics (an incremental global route after each step). This is the tree stage of 56ab838.
7. A repeater into a moved leaf driver stands beside the leaf buffer nearest the wire's middle (a8db394).

.. list-table:: clk_core at the slow corner, global-route parasitics of the tree stage's database (ps)
   :header-rows: 1

   * - Tree stage
     - Registers, mean
     - Median
     - Latest
     - Spread
     - Core macros from the mean
   * - route-8 (2a90783)
     - 373.2
     - 375.9
     - 468.7
     - 159.7
     - -38.6 to +103.8
   * - 1
     - 324.9
     - 323.0
     - 420.4
     - 150.7
     - -42.1 to +44.3
   * - 2
     - 310.7
     - 309.0
     - 383.5
     - 118.5
     - -71.0 to +227.3
   * - 3
     - 317.6
     - 317.3
     - 391.8
     - 124.8
     - -74.5 to +13.8
   * - 4
     - 348.3
     - 349.7
     - 402.8
     - 137.0
     - -107.4 to -45.3
   * - 5
     - 309.2
     - 306.6
     - 366.4
     - 100.3
     - -65.3 to +91.0
   * - 6 (4 threads)
     - 323.2
     - 317.4
     - 432.1
     - 162.0
     - -70.5 to -53.4
   * - 7 (4 threads)
     - 308.4
     - 306.8
     - 359.4
     - 93.0
     - -53.1 to -28.9

The single branch of change 2 was one buffer driving 24 long wires, and its far pins came 250 ps late. Moving every level (change 4) lengthened the upper wires and made the whole tree 30 ps later, so it was taken back. Judged on placement parasitics, the delay buffers of change 5 left the macros from 65 ps early to 91 ps late; judged on global-route parasitics (change 6), the tree stage's own report found 3 of 30 macro pins more than 15 ps off their offsets, and the macros span -70.5 to -53.4 ps.

Runs 1 to 5 ran on 8 threads and runs 6 and 7 on 4. The tree builder does not give the same tree on both: the third-level driver of the north band stood at (88.0, 149.4) µm in run 5 and at (108.6, 149.0) µm in run 6. In run 6 a repeater whose midpoint fell on a macro column had been pushed to the column's edge nearest its far driver, 2 µm from it, which left a 110 µm wire from that third-level driver with 118 ps on it. Its whole branch came late, and its 3 split registers came last at 432.1 ps. With the repeaters beside the leaf buffer nearest each wire's middle (run 7), the latest register is 359.4 ps and the spread 93.0 ps. In run 7 the tree stage's own report found 3 of 30 macro pins off their offsets, but this script, with its own legalization and global route and a mean 15 ps earlier, reads the core macros from 53.1 to 28.9 ps early, so the schedule was judged on the routed block (run route-10).

The gated branches of the scheduler entries remain the earliest sinks (266 to 270 ps here), 40 ps ahead of the mean, since the tree builder balances them against the register tree only coarsely. Nothing was done about that in these runs.

The estimate's own global route is not repeatable across thread counts. Run route-10's tree stage (a8db394 on 8 threads) built the same tree as run 7, buffer for buffer, yet the script on 3 threads read it with mean 337.6 ps, latest 390.3 ps and spread 119.4 ps: the 43 µm net from the register tree's first buffer to its root took 61 ps there against about 32 ps in run 7. Differences of that size between the rows above are therefore within the estimate's noise, and only the routed block settles them.

Tries 8 and 9 (5f87c56)
-----------------------

Read on sign-off's parasitics of run route-13 (``make clock-groups``, scripts/clock_groups.tcl, which groups the core's registers by the buffer above their leaf buffer), route-11's tree lost its time at both ends. The 680 latest registers, 330 to 368 ps, all sat behind the eight repeaters, each hung below the driver whose wire it bridged, so that every repeated branch was a level deeper than its neighbours; five of them hung on the third-level driver of the north band at (108.6, 149.0) µm, 235 ps, and reached the band's fifth-level drivers at 311 to 322 ps. The earliest, 262 to 305 ps, were the gated branches of the scheduler entries and of the USB status, prime and descriptor FIFOs, since their clock gates hang on a tree of their own that the tree builder does not balance against the register tree (entry 11's gate was clocked at 198 ps).

8. Each repeater is driven from the net above the driver that it bridges, so that a repeated branch keeps the depth of its neighbours, and a driver that gains such a branch is set to a BUFx24. The clock gates of clk_core take a delay buffer ahead of their clock pin, a step at a time, while their registers arrive more than 7.5 ps before the mean, in the loop that delays the early macro taps; the macro offsets are judged against the schedule less a bias of 15 ps.
9. Where one driver would gain several repeated branches, they hang on a branch buffer (BUFx24) beside that driver's driver, fed from the net above it; the gates take a step while more than 13 ps early, half of a step's 25 to 27 ps in try 8. (The macro bias of the committed flow is 10 ps, so that the pins err late, which the ECO can mend by taking delay out on sign-off's parasitics.)

.. list-table:: clk_core registers at the slow corner, global-route parasitics of the tree stage's database (ps), read with scripts/clock_groups.tcl on 2 or 3 threads
   :header-rows: 1

   * - Tree stage
     - Earliest
     - Mean
     - Latest
     - Spread
   * - route-11 (a8db394)
     - 270.9
     - 337.6
     - 390.3
     - 119.4
   * - 8
     - 307.6
     - 335.0
     - 383.3
     - 75.7
   * - 9
     - 272.3
     - 315.0
     - 358.6
     - 86.3

In try 8 the north band's driver, now a BUFx24 with five repeated branches and its two own children, took 70 ps into the repeaters, and the band still came last (355 to 383 ps), with its children 15 ps later than before. In try 9 the band's five branches and the two of the north-east band hang on two branch buffers beside the first-level driver clkbuf_1_1_0, and the earliest registers are now those of two fifth-level drivers on the spine and one branched driver in the north-east (272 to 290 ps). The gates overshoot in both: the scheduler entries' branches came 20 to 33 ps after the mean in try 9 on this reading, while the tree stage's own global route, by which the gates were judged, had found none more than 13 ps early. The two readings of one database differ by 26 ps in the mean (341.0 ps in the tree stage's report, 315.0 here), so neither settles the tree. Try 9 as committed (5f87c56) went on to global routing in run route-14, and the same flow with the branch buffers left out, which is try 8's structure with try 9's gate threshold and the 10 ps bias, to sign-off in run route-15.

Run route-14's tree stage read worse on its own database than try 9 had: on global-route parasitics (scripts/clock_groups.tcl, 3 threads) the one branch buffer for the north band's five branches took 187 ps into them, and the band's 1,120 registers came at 456 to 480 ps against a mean of 347.5 ps. Global-route hold repair then met 1,044 endpoints at up to -139.7 ps, against 556 at -23.9 ps in run route-11, and the run was stopped. In 4937aaa each repeated branch takes a branch buffer of its own beside the first-level driver, so that no buffer drives more than one of the long wires (run route-16).
