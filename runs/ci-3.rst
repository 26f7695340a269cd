ci-3: store orientation follows the placed logic
================================================

``make ci-flow`` ran on the RTL of the working tree after 09e43f3, with the stores facing each other under the spine (ci-1) and the bounded timing repair of repair-1. It took 16 min 44 s: synthesis 222 s, floorplan 21 s, power grid 84 s, placement 539 s (global placement 356 s, timing repair 15 s), then the early sign-off and the floorplan check.

The early sign-off gave SIGNOFF PARTIAL. Placement reached -78.7 ps and -18,353 ps of TNS on clk_core, every other clock met. The worst credit loop path ends in ``u_stream_scheduler.u_pool.next_slot[28][3]`` at -72.6 ps, the worst crossbar path in ``u_staging_buffer.g_bank[4].u_bank.write_data[50]`` at -46.3 ps, and the worst SRAM input, ``addr_in[6]`` of the command store, keeps 101 ps. The tightest crossing is the core reset into the emulator receive domain, 123.5 ps inside its 1,111 ps bound.

The floorplan check failed on the other store this time::

    FAIL: macro u_status_store.u_sram.g_128x64.u_macro (R0) has 145 of its nearby cells behind it and 51 in front
    check_floorplan: 1 of 1915 checks failed

Cause and fix
-------------

Across place-1, ci-1 and ci-3 the cells on each store's nets settled on either side, as the RTL of the pipe unit and the resequencer changed. A fixed orientation cannot follow that. After global placement, the placement stage now counts the placed cells on each store's nets within 30 um of either side and mirrors the store in place when most lie behind its pin edge. The footprint stays the same, and the store's M4 supply rails run across its full width, so the power grid is unaffected.

.. list-table::
   :header-rows: 1

   * - Status store
     - Orientation
     - Cells in front
     - Cells behind
   * - ci-3 as placed
     - R0
     - 51
     - 145
   * - mirrored on the same database
     - MY
     - 145
     - 51

With the status store mirrored on the ci-3 database, the floorplan check passed all 1,915 checks.
