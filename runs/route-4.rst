route-4: root delays and a first shift-mode hold repair (stopped at global route)
==================================================================================

Run route-4 ran ``make signoff`` at a33d7e1 from a clean clone on 8 threads: synthesis to placement again on the frozen RTL (0758ba5), then the clock tree with two new steps and a shift-mode hold repair after the functional one. It was stopped during global-route repair, once its shift-mode figures showed that the repair could not close as written, and run route-5 took over from its tree database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Note
   * - synthesis
     - 150
     -
   * - floorplan and power grid
     - 81
     -
   * - placement, scan chains and repair
     - 349
     - the scan ports now have buffers of their own (``flow/scan_swap.tcl``)
   * - clock tree and schedule
     - 369
     - 10 leaf nets split (33 sinks further than 30 µm from their driver); root delays of 2, 8 and 9 buffers on ``clk_usb``, ``clk_emu_tx`` and ``clk_apb``, adding 75.4, 204.4 and 226.0 ps against a core mean of 341.9 ps at the slow corner on placement parasitics
   * - repair after the tree
     - 267
     - functional setup +20.0 ps, hold -10.2 ps at a staging macro's write data
   * - shift-mode hold repair
     -
     - 2,427 endpoints under the 15 ps margin, worst -200.5 ps on the emulator receive port's Gray-pointer synchronizers; the repair stopped at its cap of 2,120 buffers with -154.7 ps left
   * - global-route repair
     - stopped
     - setup -96.2 ps on 548 endpoints before repair, against -25.7 ps in run route-3

The placement and the tree before the root delays came out as in route-2 and route-3 (the same core mean arrival to 0.1 ps), since the flow repeats exactly at a fixed thread count.

The paths that the repair could not mend were crossings into the D pins of scan flops, which shifting does not sample (Plan, Timing constraints). The next run removes those hold checks in ``constraints/shift.sdc`` and repairs shift-mode hold at the functional margin of 10 ps.
