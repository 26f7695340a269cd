ci-1: first CI flow on committed RTL
====================================

``make ci-flow`` ran at commit 595e36e from synthesis through placement, the early sign-off and the floorplan check, in 16 min 9 s on 8 threads (synthesis 205 s, floorplan 13 s, power grid 58 s, placement 573 s, early sign-off about 2 min). The outline is 178.20 x 267.30 um and the starting utilization 52.90%.

Timing after placement and repair, with ideal clocks at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - clk_core
     - -43.3
     - -9,916
   * - clk_usb, clk_emu_rx, clk_emu_tx, clk_apb
     - 0
     - 0

The worst path ends in the stream scheduler (``u_stream_scheduler.release_total_q[4]``, 1,084.5 ps against 1,041.3 ps). The worst SRAM path reaches ``u_command_store`` at ``addr_in[7]`` with 38 ps to spare. Crossings keep at least 361 ps within their bounds. Hold at the fast corner reads -38.3 ps before the clock tree, on macro inputs that need 50 ps. SLVT cells are 9,833 of 80,936 (12.1%).

The early sign-off gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing. The floorplan check failed on the command store::

    FAIL: macro u_command_store.u_sram.g_256x64.u_macro (R0) has 40 of its nearby cells behind it and 5 in front
    check_floorplan: 1 of 1915 checks failed

Cause and fix
-------------

The two stores stood back to back under the spine, the command store facing west. The placer put the pipe unit's and the resequencer's cells that drive the command store on its east side, between the two stores, so the store's pins faced away from them. The stores were then set to face each other across a 15 um channel under the spine, the command store mirrored (MY) and the status store in R0. ci-3 shows why that was not enough.

Global placement reported a RUDY overflow of about 85 and could not reach its routing target (GPL-0089). No global route was run, so the real routing overflow and any DRC count are not known yet.
