handoff-1: the abstract, a drop-in top and the skew table
==========================================================

Run handoff-1 read the released database of run route-13 (``build/uasp/final/uasp.odb``, the same file by hash as sign-off judged) and sign-off's parasitics of it (``build/signoff/uasp/parasitics/SS.spef`` and ``FF.spef``), linked into a fresh build folder, on 2 threads at 3082388. It ran ``openroad flow/abstract.tcl``, ``make drop-in`` and ``make schedule-table``. Nothing was routed or signed off again. ``CORNER=slow openroad flow/views.tcl`` was also run once, to have a timing view of route-13 for the drop-in, and the abstract was written again after it, since that script still writes its own. The sessions took 30 s (abstract), 3 s (drop-in) and 114 s (table), with at most 1.5 GB resident in the sessions measured.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers the whole outline on every layer that carries a shape of the block. The keep-out's obstructions, which stand on every layer of the kit, made M8, M9 and Pad count as used, and the notch was covered on all of them. At a one-instance top the router then found no access point for ``clk_core`` (DRT-0073), because the cover lay over every pin. ``flow/abstract.tcl`` therefore writes the raw abstract with the keep-out's obstructions taken off, cuts the notch and a window around each pin out of the cover, gives the block's metal inside each window back (its own net's as more of the pin, any other as obstruction), and adds the outline less the notch on OVERLAP.

The two south pins are 0.048 µm wide on M5. With windows on M5 alone there was still no access point, and with M6 opened above the pins as well the router reached ``clk_core`` with a 0.024 µm M5 wire from the south and left three rect-only markers::

    violation type: Rect Only
    	srcs: net:clk_core
    	bbox = (48.2880, 17.2560) - (48.3120, 17.3040) on Layer M5

Those pins are now given as their M6 metal (the block's own via and jog above the pin, a bar 0.032 µm high on one M6 track), their M5 boxes are obstructed, and M5 and M6 are opened 2.5 µm around them, which reaches the notch. The read-back passed::

    abstract: build/uasp/views/uasp.lef read back, 150 shapes of the block's metal obstructed and 1056 added to their pins in the pin windows, 883 signal pins on their edges, notch free on every layer, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 OVERLAP RVTN RVTP SLVTN SLVTP

.. list-table:: The abstract before and after the post-processing
   :header-rows: 1

   * - Item
     - ``write_abstract_lef`` alone
     - ``flow/abstract.tcl``
   * - layers obstructed in the notch
     - 16 (every layer), or 13 without the keep-out's obstructions
     - none
   * - M8, M9 and Pad
     - obstructed over the outline
     - free
   * - pins under an obstruction on their layer
     - 883
     - none
   * - outline on OVERLAP
     - none
     - outline less the notch, 2 rectangles
   * - ``clk_core`` at a top
     - no access point (DRT-0073)
     - routed, no marker
   * - size
     - 146 KB
     - 214 KB

Drop-in top
-----------

The top holds the block at (17.28, 17.28) µm in R0, a 30 x 30 µm placeholder PLL at the same origin with one M5 output on its south edge, and a port ``rst_core_n`` on the top's south edge. With the view ``uasp_slow.lib`` written by ``flow/views.tcl``, and again with the stub library that the script writes from the LEF pins when there is no view::

    placement: check_placement passed and the pll is clear of every shape of the abstract
    DROP-IN PASS: pll of 30.0 x 30.0 um in the notch of build/uasp/views/uasp.lef; clk_core 3.27 um on M5, M6; rst_core_n 22.37 um on M4, M5, M6; no router marker

``clk_core`` runs from the PLL pin up to M6, along the block's south edge inside the notch and its window, and down onto the pin's M6 bar. OpenROAD's ``check_placement`` passed even with the PLL placed over the middle of the block, since it does not judge one macro against another, so the script tests the PLL against every shape of the abstract itself. Without the OVERLAP layer in the technology, a standard cell placed in the notch was reported as overlapping the block.

Skew table
----------

One session a corner read the database and the corner's parasitics, and a third merged them into ``uasp_schedule.csv`` (519 sinks) and ``uasp_schedule.txt``. The means match the clock report of route-13 (``clk_core`` 315.3 ps slow and 228.8 ps fast).

.. list-table:: Sinks off their offset by more than 15 ps
   :header-rows: 1

   * - Group
     - Sinks
     - Offset (ps)
     - Slow
     - Fast
     - Slack that sets the offset (slow corner, setup)
   * - staging banks
     - 16
     - -55
     - 13
     - 13
     -
   * - stores
     - 2
     - -55
     - 1
     - 2
     -
   * - core-side register files
     - 6
     - -55
     - 3
     - 5
     -
   * - strip-side register files
     - 6
     - 0
     - 2
     - 1
     -
   * - crossbar data registers
     - 256
     - 0
     - 120
     - 47
     - bank-to-port stage 324.4 ps (data-in) and 368.9 ps (transmit), 599.6 ps from the east pairs, 650.9 ps in the stage after
   * - credit-loop registers
     - 233
     - 0
     - 0
     - 0
     - credit loop 64.2 ps

The macro pins give 19 misses at the slow corner and 21 at the fast one. The README and route-13's record give 18 at the slow corner, while the clock report that route-13's own build left (``clock_schedule_slow.rpt``) also counts 19. The slacks that set the zero offsets agree with route-11's (324.0, 369.4 and 64.2 ps in the plan). The crossbar registers spread from -26.8 to 29.7 ps around the mean, so the zero offset is met only within the register tree's own skew, which the clock report does not count against the schedule.

Failing inputs
--------------

Each check was seen to fail::

    ABSTRACT_CHECK=build/uasp/reports/abstract_raw.lef: an obstruction on M1 enters the notch ... no outline on OVERLAP
      Error: abstract.tcl, 591 abstract: 1738 problems in build/uasp/reports/abstract_raw.lef
    PLL_SIZE=32: DROP-IN FAIL: the pll overlaps the block's abstract on 18 layers and pins: ... M5 (11), M6 (9), M6 pin clk_core (3), ... OVERLAP (2), ...
    DROP_IN_LEF=build/uasp/reports/abstract_raw.lef: DROP-IN FAIL: the pll overlaps the block's abstract on 13 layers and pins: ...
    DROP_IN_LEF=build/uasp/views/none.lef: DROP-IN FAIL: missing file build/uasp/views/none.lef
    LAYOUT=build/uasp/final/none.odb: SCHEDULE TABLE FAIL: missing file build/uasp/final/none.odb
    PARASITICS with a corrupt FF.spef: SCHEDULE TABLE FAIL: the fast session failed, see build/uasp/logs/schedule_table_fast.log

The abstract's session ended with status 1 and ``make`` with status 2 on the others. A failed table run removes the previous table.

Not checked
-----------

No supply connection was built at the top. The abstract obstructs M7 over the whole outline, because the block routes signals there, so it offers no place for a via from the top down to the M6 straps, and how the top's grid meets them is open. Only ``clk_core`` and ``rst_core_n`` were routed at the top. The other 881 pins were not connected, and their windows are untested by a router. The drop-in top was judged by the router's own checks, not by the kit's DRC deck, and it was not timed. The block was tried only in R0 at one offset. ``uasp_fast.lib`` was not written and the timing views were not compared with flat timing (run views-1 covers that on route-8's views). The schedule table does not check that the parasitics annotate every net of the database.
