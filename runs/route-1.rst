route-1: first pass through detailed routing
============================================

The back end ran stage by stage on 8 threads from the place-2 database (0758ba5, ``STREAMS`` = 17, no lockup latches yet), with the first version of the clock tree and schedule of commit 655a35b: ``BUFx4`` to ``BUFx12`` clock buffers, ``ICGx1`` clock gates as synthesized, each macro clock pin on the input of its nearest leaf buffer, and a trunk rule of twice the width and spacing on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - clock tree and schedule
     - 81
     - 
     - 
     - core mean arrival 395 ps before repair (estimate), 27 of 30 macro pins more than 15 ps off their offset
   * - repair after the tree
     - 257
     - -13.4
     - -18.8
     - worst setup at the scheduler entries' clock gate enables, 1,105 endpoints at -305 ps before repair
   * - global route and repair
     - 532
     - +0.6
     - +10.0
     - no overflow on any layer, 839,556 µm of wire
   * - detailed route
     - 3,757
     - 
     - 
     - 36 markers left after 64 iterations, 712,717 µm of wire

The detailed router ended with 36 markers, all of them rect-only on M5 where the double-width trunk wires of ``clknet_*_clk_core_regs`` meet their vias::

    violation type: Rect Only
        srcs: net:clknet_0_clk_core_regs
        bbox = (68.6400, 124.4050) - (68.6640, 124.4320) on Layer M5

The fill step then stopped the stage before the routed database was written::

    [ERROR DPL-0050] No fillers found for LVTN.

Cause and fix
-------------

Every routing layer of the kit is rect-only, and a wire of twice the width on M4 or M5 meets a via of the default width in an L-shaped outline. The trunk rule now doubles the spacing on M4 to M7 and the width on M6 and M7 only. The rows hold cells of all three threshold voltages, and a gap between two cells takes their implant, so fill is now placed from the fill cells of all three. The routing stage saves ``7_1_droute.odb`` straight after detailed routing, so that a failure after it no longer costs the hour of routing. Run route-2 carries these fixes.

Not checked: with no routed database left, neither extraction, the GDS nor the sign-off ran on this pass.
