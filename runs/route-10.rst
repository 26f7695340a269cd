route-10: the reworked tree on the routed block, and an ECO that broke a net
============================================================================

Run route-10 ran ``make signoff`` on 8 threads at a8db394, whose tree stage is described in run tree-exp. A first try at 56ab838 redid floorplan, power grid and placement (the clock settings live in flow/settings.tcl) and was stopped during global routing once a8db394 was ready; route-10 took its placed database by hash and started at the tree stage. The tree stage took 685 s, with 2 of 30 macro pins more than 15 ps off their offsets on its own global-route parasitics. Global routing ended without overflow and with +43.5 ps of setup after its repair. Detailed routing took 1,770 s and the ECO 1,241 s (85 cells added, resized or moved, 213 nets routed again, no router marker).

Sign-off failed::

    FAIL  structure    5 of 7 items passed
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": eco_slew_120761.A
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_slew_120760
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 10121 registers' next states differ from the synthesised netlist: u_staging_buffer.u_din_read.data[55], u_staging_buffer.u_tx_read.data[55]
    FAIL  gatesim      12 of 24 items passed
    SIGNOFF FAIL uasp (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's slew report of the routed database named, among the pins of net ``_07532_``, the QN output of ``u_staging_buffer.g_bank[3].u_bank.read_data[55]`` that drives it. The ECO's slew rule took every listed pin as a load of the new buffer, so the register's output was moved behind the buffer: the buffer's input was left undriven and its output net had two drivers. Bit 55 of both staging read ports then went wrong in every gate-level run, and the power and IR checks stopped because the workload failed on the final netlist; the RTL comparison and the record failed with them. 6644bed keeps output pins ahead of the buffer. Run route-11 redid the ECO from this run's detailed route.

Everything else passed, clocks included (19 of 19, clock-pin slew within 60 ps at the typical corner), with setup at +25.5 ps. The project's clock report on sign-off's parasitics, which the ECO's fault does not touch:

.. list-table:: Clock arrivals on sign-off's parasitics (ps)
   :header-rows: 1

   * - Figure
     - route-8
     - route-10
   * - clk_core registers, slow: earliest, mean, latest
     - 296.8, 338.6, 410.7
     - 261.9, 315.5, 368.0
   * - clk_core skew, slow / fast
     - 113.9 / 104.8
     - 106.2 / 84.7
   * - clk_core latest sink, slow / fast
     - 418.6 / 309.8
     - 368.0 / 272.0
   * - clk_emu_tx latest sink, slow
     - 377.5
     - 287.5
   * - schedule misses, slow / fast
     - 22 / 24
     - 18 / 21

The tree is 23 ps earlier at the mean and 43 ps at its latest register, the macros now arrive 22 to 53 ps ahead of the mean instead of late, and every interface domain is within its limits. The core's latest register (368.0 ps) and its skew (106.2 ps) still miss 350 and 80 ps. The schedule's misses are all on the late side: the delay buffers that global-route parasitics asked for left the macros 2 to 33 ps later than their offset of -55 ps on sign-off's parasitics. The earliest sinks are again the scheduler entries' gated branches.
