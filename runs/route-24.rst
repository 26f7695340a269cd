route-24: M7 supply straps added after the tree
===============================================

Route-22 put M7 supply straps into the grid stage, and its placement and core tree came out differently from route-20's, with the latest core register at 365.9 ps at the slow corner (run route-22). This run kept placement and the tree of route-23 and added the straps only at the start of global routing: the grid stage built the M6 grid from a shared definition (its database came out byte for byte as route-23's, so placement and the tree stages were up to date by content), and ``flow/global_route.tcl`` took the grid up with ``pdngen -ripup`` and built it again with M7 straps of 0.288 µm at 10.8 µm, 16 for each net, and the supply pins on them. The run started from route-23's build folder on 6 threads at 8c89a35, then e5b55d5 and 3c09c04.

The first try stopped in the grid step of global routing::

    [CRITICAL ORD-2008] unknown master term type

with the constraints read and the clocks propagated. Built before the constraints were read (e5b55d5), the grid passed ``check_power_grid`` on both nets.

Global and detailed routing
---------------------------

Global routing ended with no overflow, M7 at 10.84% of its capacity, and setup at +41.0 ps against route-23's +40.3 ps. Detailed routing ended with no marker after 1,925 s, with 731,763 µm of wire against route-23's 719,625 µm.

On the ECO's extraction of the routed block (sign-off's parasitics, before the ECO), the core tree had moved:

.. list-table:: clk_core before the ECO, sign-off's parasitics, scripts/clock_report.tcl
   :header-rows: 1

   * - Run
     - Slow: earliest, mean, latest, skew (ps)
     - Schedule misses, slow
     - Trunk, slow (ps)
   * - route-23
     - 281.6, 301.6, 345.6, 64.1
     - 4
     - 127.2
   * - route-24
     - 280.0, 299.9, 358.4, 78.4
     - 12
     - 125.1

The trunk and the mean stayed, as in route-22, while the late end of the tree and the macro branch came later. The clock nets' wire by layer hardly changed (26,725 µm on the tree's nets against 26,661 µm, 77 and 154 µm of it on M7), but some nets took longer paths. On sign-off's extraction (slow corner) most clock nets kept their capacitance, and the largest increases were on nets above the leaves:

.. list-table:: Clock nets with the largest capacitance increase, route-23 to route-24, before the ECO
   :header-rows: 1

   * - Net
     - route-23 (fF)
     - route-24 (fF)
   * - ``clknet_0_u_stream_scheduler.g_entry[0].u_entry.entry_clk``
     - 11.2
     - 26.7
   * - ``clknet_3_4_0_u_stream_scheduler.g_entry[5].u_entry.entry_clk``
     - 7.4
     - 18.1
   * - ``clknet_macro_clk_core_2``
     - 30.4
     - 37.9
   * - ``clknet_0_u_stream_scheduler.g_entry[8].u_entry.entry_clk``
     - 27.6
     - 33.7
   * - ``clknet_macro_clk_core``
     - 71.3
     - 76.4

All clock nets together went from 4.4 to 4.5 pF. These nets are routed at the minimum rule with the signals, unlike the trunk. The ECO's own reading of the macro clock pins put the north staging pairs (banks 2, 3, 6 and 7) and bank 1 low 10 to 25 ps later than in route-23, bank 6 high at 61.0 ps late of its offset against 35.6 ps in route-23.

The ECO's route
---------------

The ECO's detailed route stopped on a pin without an access point, 80% into its first pass::

    [ERROR DRT-1231] Pin u_resequencer.u_sender.send_state\[0\]$_DFF_P_/SE does not have access point

The retry of that time took the wires off the cell's nets and its row neighbours' (12 nets) and routed again. It came down from 16,026 markers to 6,710 by its fifth pass and stayed there in every later pass. Most were shorts (1,613 on M3, 601 on M5, 536 on M2, 349 on M4, 328 on M6, 134 on M7), between signal nets and with the obstructions of the staging macros of bank pairs 1, 2, 6 and 7. The first marker round then stood at 16,889 after its first pass, and the run was stopped.

3c09c04 took every signal wire off after the stop instead and routed the whole block again from its guides. The same pin stopped the first route, and the full route went 28,282, 9,315, 8,489, 6,750, 6,711 and then 6,710 markers in every later pass. The 6,710 markers therefore do not come from the stopped route, as 3c09c04 assumed, but from what the ECO changed before it routes. Its hold pass put in 2,572 delay buffers, against 1,182 in route-23, and 2,081 of them (route-23: 680) before the input pins of the staging macros of bank pairs 1, 2, 3, 6 and 7, whose clock pins had come later. The markers name the obstructions of the same macros, which points to those buffers crowded at the macros' pin edges. This was not traced further, and the run was stopped in the full route.

Outcome
-------

Route-24 reached no final database. The straps after the tree cost the core tree 12.8 ps at its latest register before the ECO, so the supply pins stay on M6 and the flow went back to route-23's (2664061), which keeps every stage input of the release. A next try needs the clock nets above the leaves that are routed with the signals (the gated trees' roots and the macro branch) held to their route-23 paths, for instance by the trunk rule or by routing them before the straps, so that the macro clock pins keep their offsets and the hold pass does not crowd the macro inputs.
