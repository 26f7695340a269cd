schedule-corners-1: why the core-side offsets shrink at the fast corner
=======================================================================

Route-20's core-side macro clock pins meet their offset of -55 ps at the slow corner, but 16 of the 24 come 15 to 31 ps late of it at the fast corner. Each pin's clock path was traced stage by stage on route-20's final database and sign-off's parasitics of it, one corner a session, with ``scripts/clock_chains.tcl`` (``LAYOUT=build/uasp/final/uasp.odb PARASITICS=<route-20's sign-off parasitics> CORNER=slow``, then ``fast``). Offsets below are each pin's arrival less the clk_core register mean (304.1 ps slow, 224.1 ps fast).

.. list-table:: Core-side pins by the number of delay buffers ahead of their tap
   :header-rows: 1

   * - Delay buffers (BUFx2, LVT)
     - Pins
     - Offset, slow (ps)
     - Offset, fast (ps)
     - Lost at fast (ps)
   * - 0
     - 13 (staging banks 1, 2, 3, 5, 6 and 7, emulator receive read clock)
     - -65.5 to -45.8
     - -41.9 to -23.9
     - 21.0 to 23.8
   * - 1
     - 7 (banks 4, both stores, the data-in and emulator transmit write clocks)
     - -56.4 to -45.5
     - -43.9 to -31.8
     - 11.3 to 14.2
   * - 3
     - 4 (bank 0, the data-out read clocks)
     - -52.3 to -51.1
     - -52.3 to -51.2
     - -0.3 to 0.0

The cause is the mix of cell and wire delay on each side. Sign-off extracts one set of parasitics for both corners, so a wire's delay does not change with the corner, while the cells' does. From the port, the register mean falls to 0.74 of its slow value at the fast corner. The early branch reaches the far macro groups over a long net, and its group stage (``clkbuf_macro_clk_core`` to the group buffers' outputs) takes 92.0 ps slow and 76.6 ps fast (0.83), so a pin with no delay buffer keeps only about 0.6 of its lead. The LVT delay buffers fall from 19.7 to 10.9 ps each (0.55), faster than the tree, so each one gives back part of the lead, and three give it all back. The earlier description, that the delay buffers keep more of their delay at the fast corner than the tree, was wrong.

The pins that meet at both corners are those whose branch is early enough to need three delay buffers at the slow corner. A fix should therefore make the branch itself earlier, with repeaters on its long net or a group buffer nearer each macro column, so that every early pin carries two or three delay buffers after the slow-corner loop. The loop in flow/skew_schedule.tcl would also have to judge both corners, since it now reads the latest arrival over the loaded corners, which is the slow one. Neither change was tried in this run, and no tree was built.

Only route-20's database was read. The strip-side pins and the crossbar and credit-loop groups were not traced.
