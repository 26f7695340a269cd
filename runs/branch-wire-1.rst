branch-wire-1: the early macro branch routed again on the upper layers
======================================================================

At the fast corner 6 core-side macro pins of release-8 come 18.1 to 30.4 ps late of their -55 ps offset. Traced stage by stage on sign-off's extraction of release-8's final database, bank pair 7 high's clock (239.9 ps at the slow corner, 183.2 ps at the fast one) spends 82.5 ps in wire at the slow corner and 84.0 ps at the fast one, and 151.8 and 96.1 ps in its five SLVT cells, the port's own input aside. The cells shrink to 0.63 of their slow delay and the wire does not shrink at all, while the register mean shrinks to 0.73 (284.9 to 207.8 ps). A far pin therefore loses about 20 ps of its lead from the slow corner to the fast one.

.. list-table:: Bank pair 7 high, release-8, ps
   :header-rows: 1

   * - Stage
     - Cell, slow
     - Wire, slow
     - Cell, fast
     - Wire, fast
   * - port buffer (``BUFx24``)
     - 24.6
     - 17.5
     - 15.1
     - 18.5
   * - branch root (``BUFx24``, 139 um on M5 and M6)
     - 35.0
     - 17.4
     - 22.9
     - 18.1
   * - leg 1 (``BUFx24``, 49 um on M5)
     - 32.2
     - 10.1
     - 21.3
     - 9.8
   * - leg 2 (``BUFx24``, 170 um on M4, M6 and M7, five loads)
     - 30.2
     - 28.5
     - 19.6
     - 29.3
   * - tap (``BUFx12f``)
     - 29.8
     - 9.0
     - 17.2
     - 8.3

The route already runs the Manhattan distance from the port to the pin, about 305 um, so the trial took resistance out of the wire instead. Both variants started from a copy of release-8's last ECO round before fill (``7_2_eco.odb``), took the wires off the 12 nets ``clknet_macro_clk_core*``, routed them with an incremental global route and the ECO's detailed route, and placed fill. The script is runs/branch-wire-1.tcl, run at e53c8d4 on 4 threads in two scratch builds.

- Variant ``layers`` set the clock layers to M6-M7 ahead of ``global_route -start_incremental``. The nets came back on the same layers within 1 um (the branch root again 75.0 um on M5 and 59.7 um on M6), so the incremental global route does not apply the clock layer range to nets that it routes again. It was not extracted.
- Variant ``wide`` gave the nets a rule of 0.16 um on M6 and M7 (the width table's next width, with 0.072 um of spacing) and the minimum elsewhere. It ran with the clock layers at M4-M7. The detailed route ended with no marker, but the wide wires took detours: the first leg of the group toward bank pairs 3 and 7 put 43.1 um on M3, where it had 0.2 um. On sign-off's extraction the far pins came 15 to 20 ps later at both corners.

.. list-table:: Variant wide against release-8, offsets in ps against the register mean
   :header-rows: 1

   * - Pin
     - release-8 slow
     - wide slow
     - release-8 fast
     - wide fast
   * - bank pair 7 high
     - -45.1
     - -28.4
     - -24.6
     - -5.8
   * - bank pair 3 low
     - -55.2
     - -36.9
     - -34.9
     - -14.6
   * - bank pair 6 high
     - -50.4
     - -33.2
     - -35.5
     - -17.6
   * - emulator receive FIFO read clock
     - -55.7
     - -59.9
     - -36.9
     - -38.6
   * - macro pins outside 15 ps
     - 0
     - 6
     - 6
     - 12

Sign-off's slack check on the wide variant failed hold at the fast corner in both modes, -10.5 ps at bank pair 7's ``write_data[52]`` into its ``u_low`` macro, 132 endpoints, since that macro's clock came later. Setup stayed at +23.7 ps. ``clk_core``'s registers were unchanged (260.8 / 285.2 / 336.5 ps at the slow corner).

Neither variant is kept. A faster far path needs its long runs on M6 and M7 at the minimum width, which the router does not give them by layer range in an ECO, or a branch with fewer long wires per driver. A tap from the register tree near the far banks does not help, because that tree's nets there arrive later than the branch (``clkbuf_top_2_8_clk_core_regs`` at 216.2 ps beside bank pair 7, against 172.6 ps at leg 2).
