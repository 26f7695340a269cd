route-3: repair margins and a minimum-width trunk
=================================================

Run route-3 started from the placed database of route-2 (0758ba5 RTL with lockup latches) and ran the back end of f553bda on 8 threads. It differs from route-2 in two things: the trunk rule keeps the minimum width with twice the spacing, and repair after the tree and after global route keeps a setup margin of 40 ps and slew and capacitance margins of 20%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - clock tree and schedule
     - 110
     - 
     - 
     - 
   * - repair after the tree
     - 154
     - +20.0
     - -10.9
     - 6,047 hold buffers
   * - global route and repair
     - 572
     - +13.1
     - +10.0
     - no overflow, 26.4% of the routing resources used, 367 more hold buffers
   * - detailed route and fill
     - 1,546
     - 
     - 
     - 0 markers, 723,578 µm of wire
   * - final database and GDS
     - 54
     - 
     - 
     - 

``signoff run signoff/uasp.toml --only slack,electrical,clocks,drc,structure,routing,placement,grid`` took 799 s. Placement, structure, grid and routing passed, and the deck found nothing beyond a stock block's classes, so the pending M6.W.3 row was left with nothing under it. What still fails::

    fail setup/func/SS: -0.005102 ns (at least 0), _98400_/QN to u_staging_buffer.g_bank[4].u_bank.write_data[12]$_DFF_P_/D; 1 of 32272 endpoints miss
    fail hold/shift/SS: -0.24654 ns (at least 0), u_apb_regs.request_data[5]$_DFFE_PP_/QN to u_apb_regs.access_data[5]$_DFFE_PP_/D; 231 of 22109 endpoints miss
    fail output_hold/shift/SS: -0.10909 ns (at least 0), u_apb_regs.apb_prdata[18]$_SDFFE_PP0P_/QN to apb_prdata[18]; 102 of 419 endpoints miss
    fail slew/func/SS: 4 pins over; worst _57607_/B1 0.3569 ns (at most 0.32)
    fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[4], ...
    fail slew/func/TT: 90.518 ps (at most 60), u_stream_scheduler.g_entry[2].u_entry.ready_state[1]$_DFF_P_/CLK; 3 of 10158 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Setup WNS, slow corner (ps)
     - -65.9
     - -5.1
   * - Endpoints missing setup
     - 236
     - 1
   * - Pins over the slew limit, slow corner
     - 159 (worst 424.7 ps)
     - 4 (worst 356.9 ps)
   * - Shift-mode hold WNS, slow corner (ps)
     - -295.2
     - -246.5
   * - Shift-mode output hold WNS, slow corner (ps)
     - -138.4
     - -109.1
   * - M6.W.3 markers
     - 2
     - 0
   * - Clock-pin slew at the typical corner (ps)
     - 66.3
     - 90.5
   * - Hold buffers (share of standard-cell area)
     - 5.69%
     - 5.62%
   * - SLVT share
     - 6.7%
     - 6.9%

The clock report on route-3 gave the same insertion delays and skews as on route-2 (clk_core 245.5 ps and 57.6 ps at the slow corner) and the same 26 schedule misses. The keep-out stayed empty.

The margins closed all but one setup endpoint and all but four slew pins. The remaining setup path is the crossbar's bank input register from the same start point as in route-2, and an ECO on the routed database is the next step for it and the four pins. The clock-pin slew on the three registers of one scheduler entry got worse. Shift-mode hold is unchanged in kind.

Not run on route-3: the checks outside the list above (function, equivalence, power, IR drop, LVS and the rest), which passed on route-2 with the same RTL and placement.
