Integration notes
=================

Muslin-UASP is delivered as one hard block, ``uasp``, that is placed beside the core PLL with its USB ports toward the device controller, its emulator ports toward the link, and its APB and scan ports toward the control fabric. Every port is constrained against its own clock, so the block can be placed without retiming the top level. Figures that the flow has not yet fixed are marked "set at RTL freeze" and are taken from the LEF and the timing models once they exist.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - shape
     - rectangle, 1.5 times as tall as wide
   * - core
     - about 163 x 245 µm (estimate in the plan, Floorplan), set at RTL freeze
   * - block outline (core and margin)
     - set at RTL freeze
   * - routing layers used
     - M1 to M7
   * - PLL keep-out
     - 30 x 30 µm at the south-west corner of the core, free of cells, routing and supply straps on every layer
   * - ``clk_core`` and ``rst_core_n``
     - south edge, immediately east of the keep-out, exact position set at RTL freeze

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``usb_cmd_``, ``usb_dout_``, ``usb_sts_``, ``usb_din_``, ``usb_prime_``, ``clk_usb``, ``rst_usb_n``
     - 630
     - M4
   * - east
     - ``emu_rx_``, ``emu_tx_``, ``clk_emu_rx``, ``rst_emu_rx_n``, ``clk_emu_tx``, ``rst_emu_tx_n``
     - 134
     - M4
   * - north
     - ``apb_``, ``scan_``, ``clk_apb``, ``rst_apb_n``
     - 117
     - M5
   * - south
     - ``clk_core``, ``rst_core_n``
     - 2
     - M5

Pin coordinates are in the LEF (set at RTL freeze). The keep-out carries no obstruction in the LEF, so that the PLL can be placed in it. The wire from the PLL output to ``clk_core`` is the top level's and should be a few micrometres long.

Clocks
------

All functional clocks are mutually asynchronous, and the block needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Delivery
   * - ``clk_core``
     - 900 MHz
     - straight from the core PLL output beside the keep-out, without top-level buffering. The block's insertion delay is at most 350 ps from the pin.
   * - ``clk_usb``
     - 312.5 MHz
     - from the device controller. The USB ports are constrained 1,440 ps (in) and 1,600 ps (out) from the mean arrival of ``clk_usb`` inside the block, so the top closes the controller paths on the block's Liberty model, which includes that insertion delay.
   * - ``clk_emu_rx``
     - 100 MHz
     - the link receiver's divided forwarded clock, delivered unchanged to the pin and routed with ``emu_rx_data`` and ``emu_rx_frame`` so that clock and data keep their phase. The inputs are timed at the pin with at most 3.5 ns and at least 0 ns input delay.
   * - ``clk_emu_tx``
     - 100 MHz
     - from the link transmitter. ``emu_tx_data`` and ``emu_tx_frame`` are timed at the pin with 4.0 ns output delay and must be routed back with matched delay.
   * - ``clk_apb``
     - 100 MHz
     - from the control fabric. APB ports have 5.0 ns in and out from the mean clock arrival.

The emulator budgets hold only for the clock and data phase that the link receiver and transmitter give at the pin. That relation must be written into the top-level constraints, since it sets the timing margin, as noted for source-synchronous clocks in "FPGA LVDS resources: Xilinx 7-series LVDS primitives and Altera/Intel LVDS IP cores", chapter 4, section 4.3.4. Any buffering that the top adds on ``clk_emu_rx`` must be matched on the 65 receive inputs.

In scan shift the chip's clock controller drives one 100 MHz test clock into all five clock ports. The block has no clock multiplexers of its own.

Resets
------

The five resets are active low and asynchronous at the pins. Each is synchronized inside the block in its own domain. Their minimum lengths are given in Interface, Clocks and resets, in cycles of each reset's own clock with every clock running. At power-up all five can be asserted together and held for 160 ns, the longest of them, once every clock is stable. The release order is free.

``rst_core_n`` must be held until the PLL is locked. ``rst_emu_rx_n`` must be held until the link receiver's divided clock is stable. The table of common faults in "LVDS ADC receiver design and debug notes", section 4.3, traces intermittent loss of lock after power-up to supply sequencing and unclean reset logic, and lengthens the reset to cure it.

During a core reset ``clk_usb`` must keep running. The core side of each USB crossing stays in reset after ``rst_core_n`` is released until the USB side has closed any packet in progress, so a stopped ``clk_usb`` keeps the core in reset. A reset of one domain alone is allowed at any time and has the effect given in Interface, Resets.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS. Its pins lie on the M6 straps, the top layer of its grid. Their pitch and positions are set at RTL freeze and given in the LEF.

The block holds its static IR drop to 3% per rail, measured from its own supply pins. The top's drop from the chip supply to those pins adds to it, so the top must keep its own drop within the chip's budget less the block's 3%. For the top's analysis the block's macros are estimated at 42.7 mW (17 x 2.0, 1.5 and 6 x 1.2 mW). The standard-cell power comes from the workload's activity and is given with the hand-off (from the first power run). Both rest on typical-only macro views and are estimates.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_enable``
     - high while shifting, low in functional mode
   * - ``scan_in[15:0]``
     - chain inputs, 4.0 ns input delay against the test clock
   * - ``scan_out[15:0]``
     - chain outputs, 4.0 ns output delay against the test clock

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain lies within one clock domain. The domain and length of each chain come from the scan insertion run and are listed with the hand-off (set at RTL freeze). Shift runs at 100 MHz. The block has no capture mode of its own, and ``scan_out`` carries no meaning in functional mode.

Hand-off views
--------------

The views are built by ``make handoff`` from the routed, extracted database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block's layout, macros referenced by name
   * - LEF
     - outline, pins, obstructions, keep-out left free
   * - Liberty
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), macro arcs with the 10% derate
   * - netlist
     - Verilog after scan insertion and hold repair
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - ``func`` and ``shift`` constraints as the block was closed
   * - skew schedule
     - table of sink, offset and the path that pays for it, with the measured offset of each sink

The timing models rest on typical-only macro views, so every arc through a macro is an estimate.
