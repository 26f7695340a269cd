route-2: first routed block and the first full sign-off
=======================================================

The RTL of 0758ba5 was synthesized and placed again with the lockup latches of 1b6bdf0 (37 latches, every clock met after placement, +12.4 ps on clk_core), then taken through the back end of dcceb0e on 8 threads: the clock tree with ``ICGx4`` clock gates and ``BUFx12``/``BUFx16f`` buffers, the macro taps on buffers of their own, repair, global route with repair, detailed route, fill, the final database and the GDS. The full ``signoff run signoff/uasp.toml --record`` then ran on that layout in both modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - clock tree and schedule
     - 99
     - 
     - 
     - 37 clock gates set to ICGx4
   * - repair after the tree
     - 119
     - -6.9
     - -10.2
     - 3,975 hold buffers
   * - global route and repair
     - 794
     - +0.1
     - +10.0
     - no overflow, 26.6% of the routing resources used, 351 more hold buffers
   * - detailed route and fill
     - 1,545
     - 
     - 
     - 0 markers after the router's own check, 727,692 µm of wire
   * - final database and GDS
     - 41
     - 
     - 
     - macros are empty in the GDS (no layout ships with them)

Sign-off took 1,454 s and gave SIGNOFF FAIL with 23 checks passed: lock, placement, size, grid, design, crossings, parasitics, corners, bench, macros, lvs, coverage, routing, power, gatesim, equiv, constrained, exceptions, sdc, ir, mutants, goals and rtl (the last to finish, at 1,446 s). Antenna, frozen, rebuilt, levels and faults had nothing to judge, and record wrote its 14 figures to runs/signoff.csv. These failed::

    FAIL  structure    5 of 7 items passed, 48 s
            fail constant_output: 22 constant outputs not listed under [[allow]] ...
            fail unread_input: 42 unread inputs not listed under [[allow]] ...
    FAIL  electrical   6 of 13 items passed, 166 s
            fail slew/func/SS: 159 pins over; worst _56953_/A2 0.4247 ns (at most 0.32)
            fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[0], scan_in[13], ...
    FAIL  slack        29 of 36 items passed, 168 s
            fail setup/func/SS: -0.065938 ns (at least 0), _98400_/QN to u_staging_buffer.g_bank[4].u_bank.write_data[34]$_DFF_P_/D; 236 of 32272 endpoints miss, by 3.619 ns in all
            fail hold/shift/SS: -0.29523 ns (at least 0), u_apb_regs.request_data[1]$_DFFE_PP_/QN to u_apb_regs.access_data[1]$_DFFE_PP_/D; 232 of 22109 endpoints miss
            fail output_hold/shift/SS: -0.13839 ns (at least 0), u_apb_regs.apb_prdata[18]$_SDFFE_PP0P_/QN to apb_prdata[18]; 210 of 419 endpoints miss
    FAIL  drc          3 of 4 items passed, 800 s
            fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    FAIL  clocks       17 of 19 items passed, 830 s
            fail slew/func/TT: 66.253 ps (at most 60), u_stream_scheduler.g_entry[2].u_entry.ready_state[1]$_DFF_P_/CLK; 3 of 10158 pins over

Functional hold passed at every corner. Static IR drop at 123 mW (typical corner, the workload's activity, the specification's macro powers) is 0.88% on VDD and 0.78% on VSS, fed over the 47 M6 pin shapes of each net.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.tcl``, slow corner
     - clk_core insertion 245.5 ps, skew 57.6 ps; clk_usb 171.0 and 22.6; clk_emu_rx 96.4 and 10.3; clk_emu_tx 150.0 and 0.9; clk_apb 66.1 and 0.1. Schedule: 26 of 30 macro clock pins more than 15 ps off their offset (the core macros at -14.7 to -18.1 ps against -55 ps). FAIL
   * - ``scripts/clock_report.tcl``, fast corner
     - clk_core insertion 148.3 ps, skew 35.2 ps; every domain within its limits; the same schedule misses. FAIL
   * - ``scripts/cell_mix.tcl``
     - SLVT 4,282 of 64,221 standard cells (6.7%); hold buffers 514.4 of 9,047.7 µm² (5.69%: clk_core 4.31%, clk_usb 0.87%, clk_emu_rx 0.49%); keep-out empty of cells, signal and supply shapes. PASS
   * - ``scripts/scan_shift.sh``
     - 16 chains of 73 to 781 flops, 256 bits each, all pass. PASS (after the script learned to model every clock gate cell that the netlist uses, since the tree stage now sets them to ICGx4)

``scripts/clock_report.tcl`` was also seen to fail on a missing database (``CLOCK REPORT FAIL: no database build/uasp/none.odb``, exit 1), and on the unrouted tree database, where its skew estimate read 82.6 ps.

Causes, and what follows
------------------------

- The structure items are facts of the design: bits 15 to 6 of the data-in and prime stream fields and the two low bits of the status byte count are constant, and the command pipe's stream field and APB write data bits 31 to 6 are unread. They are now listed under ``[[allow]]`` with their reasons, and ``--only structure`` passed on this database.
- Setup at the slow corner lost 66 ps between the global-route estimate (+0.1 ps) and extraction, on the bank input registers of the crossbar. Post-route slew also exceeds the Liberty limit on 159 pins. Repair now keeps a setup margin of 40 ps and slew and capacitance margins of 20% (run route-3), and an ECO on the routed database is the next step if that is not enough.
- In shift mode the five clock ports carry one test clock, and the APB tree (66 ps) and the emulator trees (about 90 ps) arrive long before the core leaves (about 200 to 450 ps). Paths from those domains into the core, which the crossing constraints exempt from hold in functional mode, then miss hold, as do functional outputs against the test clock's mean arrival. Balancing the interface trees against the core tree in shift mode, or hold repair with the shift constraints, is open.
- M6.W.3 comes from the trunk rule's double width on M6. The trunk rule now keeps the minimum width (run route-3).
- The scan ports were stitched after ``buffer_ports`` ran, so eleven of them reach a flop directly. A buffer per scan port after stitching is open (``insert_buffer -net`` on a port net crashed OpenROAD in a trial).
- The macro clock pins were placed at -55 ps on placement estimates and measure about -15 ps after routing, because extraction makes the register leaves faster than the estimate while each macro branch keeps its tap buffer. The schedule is not met.

Not run here: the hand-off views (LEF abstract, Liberty, SPEF), which ``make views`` now writes.
