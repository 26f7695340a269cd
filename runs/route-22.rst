route-22 and route-23: M7 supply pins, and the south pins at the minimum width
================================================================================

Route-20's abstract offered a top no way to its supplies. The block's supply pins were its M6 straps, and the block routes signals on M7 over the whole outline, so the abstract covers M7 and a top's grid cannot set a via down to M6 through it. Its two south pins, ``clk_core`` and ``rst_core_n``, were 0.048 µm wide on M5, which M5's width table does not list, and a top's minimum-width wire into them broke the rect-only rule (run handoff-1). Both runs ran ``make gds`` from a clean clone with an empty build folder on 6 threads, side by side.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - route-22
     - 8fbfc3d
     - the south pins at 0.024 µm on M5 tracks; M7 straps of 0.288 µm at 10.8 µm, 16 for each net, joined to the M6 straps by four V6 cuts at a pitch of 0.078 µm, with the supply pins on M7; the ECO's access-point retry also in its marker route
   * - route-23
     - a60a110
     - the same, with the M6 grid and supply pins of route-20

Route-23's database came out as route-20's up to global route (placement, tree and global-route slack equal to the hundredth of a picosecond), so the narrower pins changed nothing before detailed routing. Route-22's placement read -3.6 ps against route-20's +15.5 ps (the straps take about 6% of M7's tracks, and the placement came out differently), and global routing ended with no overflow in both runs.

Route-22 signed off on everything but the committed views, which were still route-20's at that commit (``signoff run signoff/uasp.toml`` on its final database, 29 checks passed, ``rebuilt`` failed). The kit's deck found no marker beyond a stock block's (32,747 markers in stock rules against route-20's 32,965), so the V6 arrays at a pitch of 0.078 µm kept the 45 nm that V6.S.1-2-3 asks. Its drop-in top joined M8 straps to the block's M7 pins with 6,516 V7 cuts on VDD and 6,489 on VSS, and ``check_power_grid`` passed on both nets (``make drop-in`` on route-22's views).

The core tree did not hold its targets with the straps in place. On sign-off's parasitics, ``scripts/clock_report.tcl`` read:

.. list-table:: clk_core on sign-off's parasitics
   :header-rows: 1

   * - Run
     - Slow: earliest, mean, latest, skew (ps)
     - Fast: earliest, mean, latest, skew (ps)
     - Trunk, slow / fast (ps)
   * - route-20
     - 284.5, 304.1, 345.9, 61.4
     - 206.8, 224.1, 252.0, 45.2
     - 127.2 / 95.3
   * - route-22
     - 281.7, 301.9, 365.9, 84.3
     - 206.9, 222.5, 273.2, 66.4
     - 126.3 / 94.6
   * - route-23
     - 284.0, 303.6, 345.7, 61.6
     - 206.4, 223.6, 251.9, 45.5
     - 127.3 / 95.4

In route-22, 90 registers arrive after 335 ps at the slow corner. The latest 24 hang on the gated branch of scheduler entry 11 (360.9 to 365.9 ps on ``clknet_3_0_0_u_stream_scheduler.g_entry[11].u_entry.entry_clk`` and two more of its leaf nets), and the next on two leaf split buffers (``clock_leaf_split_5`` at 358.9 ps, ``clock_leaf_split_4`` at 355.5 ps). The trunk and the mean are as in route-20, so the straps cost the late branches, not the tree's structure. That breaks two targets, the insertion delay of 350 ps and the skew of 80 ps, which route-23 meets. Route-23 was therefore taken on to the release, and the supply pins stay on M6.

::

    route-22, slow:  clk_core 281.7 301.9 365.9 84.3  insertion 365.9 ps  MISS
    route-23, slow:  clk_core 284.0 303.6 345.7 61.6  insertion 345.7 ps  ok

A fix would keep the straps and mend the late branches: the ECO could take out the gate delay buffers of a gated branch that arrives late on sign-off's parasitics, as it does for the macro clock pins, and the leaf split buffers could be placed or sized on the routed parasitics. Every scheduler entry's clock gate carries one gate delay buffer from the tree stage, entry 11's included, so that trim alone would bring entry 11's registers about one step earlier and leave ``clock_leaf_split_5`` at 358.9 ps, still over the target. Neither change was tried.

Not checked: route-22 went no further than that sign-off run, its views and the drop-in top. Its own checks other than the clock report (cell mix, scan shift, four-state run) were not run. The drop-in top was not judged by the kit's deck, and the top's own drop was not analysed.
