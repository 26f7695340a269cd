route-14 to route-16: the third core tree
=========================================

Runs route-14 to route-16 took the tree of runs tree-exp tries 8 and 9 to the routed block, from route-11's placement (identical by hash). Read on sign-off's parasitics of route-13 (scripts/clock_groups.tcl), route-11's tree had lost its time in two places: the latest 680 core registers all sat behind repeaters hung below the driver whose wire they bridged, a level deeper than their neighbours, and the gated branches of the scheduler entries and the USB FIFOs came 50 ps before the mean, because their gates hang on a tree of their own. The flow now hangs each repeater on the net above that driver, gives each repeated branch of a driver that gains several a branch buffer of its own beside the driver's driver, delays each clock gate of clk_core whose registers come more than 13 ps early, judges the macro taps 10 ps early, and takes delay out ahead of late macro taps in the ECO on sign-off's parasitics.

Route-14 (5f87c56, 8 threads) hung the north band's five repeated branches on one branch buffer. On global-route parasitics that buffer took 187 ps into them and the band's 1,120 registers came at 456 to 480 ps, so the global-route stage's hold repair met 1,044 endpoints at up to -139.7 ps. The run was stopped there. Each branch now has a buffer of its own (4937aaa).

Route-15 (5f87c56 with the branch buffers left out, 4 threads) ran ``make signoff`` in full. The macro taps came within 15 ps of their offsets at the slow corner for all but one strip-side pin, and the ECO took 7 delay buffers out ahead of late taps, but the core tree came later as a whole (mean 334.7 ps against 315.5 ps in route-11, its first buffer at 178 ps against 165 ps), and sign-off failed on shift-mode output hold::

    fail output_hold/shift/FF: -0.006131 ns (at least 0), u_usb_egress.u_sts_fifo.read_data[43]$_DFF_P_/QN to usb_sts_data[22]; 27 of 419 endpoints miss
    SIGNOFF FAIL uasp (not signed off): 28 passed; failed: slack

Shift-mode output hold counts from the test clock's mean arrival, which follows the core tree, so a later core tree leaves the USB and scan outputs short. The ECO had listed output ports but left them to sign-off. Route-16 (4937aaa, 8 threads) failed the same item by 11.7 ps on 102 endpoints (its sign-off was stopped after slack failed). Before its ECO, on sign-off's parasitics of the detailed route, 271 ports were under 8 ps at the fast corner, down to -16.3 ps. In 4b1a111 such a port is listed at the input of its port buffer, and the ECO puts delay buffers there. Run route-17 redoes route-16's ECO with that change on 4 threads, from route-16's detailed route by hash. Its incremental detailed route stopped on a pin without an access point (DRT-1231 on a synchronizer's SE pin in the USB prime FIFO), and the ECO fell back to routing every signal net again; that run had not finished when this record was written, so the change is not yet shown to clear the miss.

.. list-table:: clk_core against route-13 (sign-off's parasitics, slow corner unless stated; route-16 before its ECO)
   :header-rows: 1

   * - Figure
     - route-13
     - route-15
     - route-16
   * - registers: earliest, mean, latest (ps)
     - 261.9, 315.3, 367.9
     - 306.3, 334.7, 400.8
     - 294.8, 330.5, 386.7
   * - skew, slow / fast (ps)
     - 106.0 / 84.6
     - 94.5 / 99.0
     - 92.0 / 87.1
   * - latest sink, fast (ps)
     - 271.9
     - 312.0
     - 297.6
   * - schedule misses, slow / fast
     - 18 / 21
     - 1 / 5
     - 4 / 8
   * - setup / hold (ps)
     - +28.5 / +2.1
     - +20.4 / -6.1 (output, shift, fast)
     - not read / -11.7 (output, shift, fast)
   * - hold buffers, share of standard-cell area
     - 4.47%
     - 4.17% (374.4 of 8,982.7 µm²)
     - not read
   * - SLVT share of cells
     - 8.5%
     - 8.4% (5,278 of 62,870)
     - not read

The schedule is now close: on route-15's final database one strip-side pin at the slow corner (``u_emu_rx_port.u_fifo.u_macro/wclk``, +18.4 ps, a late tap on the receive tree, where the ECO has no delay to take out) and five at the fast corner (four core-side macros 34 to 37 ps early against -55 ps, and one USB write clock) miss by more than 15 ps. The skew fell by 12 to 14 ps at the slow corner, but the whole core tree came 15 to 19 ps later, and its latest register with it. In route-15 the latest registers sit below the north band's fifth-level driver ``clkbuf_5_21_0`` (360.5 to 400.8 ps before the ECO), in route-16 behind the branch buffers of the north band, whose single wires of about 100 µm into their repeaters took up to 96 ps on sign-off's parasitics. The first buffer of the register tree came at 176 to 178 ps in both, against 165 ps in route-11, on the same placement, which alone moves every register. Neither insertion delay nor skew is met, and route-13's tree keeps the lower insertion delay.

Route-15's 16 scan chains flush (scripts/scan_shift.sh, run again after the chain list, which the placement stage writes, was copied from route-13's build, since the run's build folder had started from the placed database without its reports) and its four-state simulation passes. Route-16's own checks were not run.
