Integration notes
=================

Muslin-UASP is delivered as one hard block, ``uasp``, for a top that places it beside the core PLL. The PLL sits in a 30 x 30 µm notch at the block's south-west corner and drives ``clk_core`` straight into a pin 1 µm east of the notch. The USB ports face the device controller on the west edge, the emulator link leaves on the east edge, and the APB and scan ports face the control fabric on the north edge. Every port is constrained against its own clock, so the top places the block without retiming anything inside it.

The views in ``views/`` and the figures below are those of run release-14 (run release-11's detailed route of the mended RTL on the specification's outline, with the ECO of a80b83e as run release-12 made it and the schedule trim of 1641c94; views at bbb5969). Its sign-off verdicts are in the README (Status); the project's own clock report and schedule table fail on the skew schedule. Releases 1.4 to 1.7 carry the RTL that release 1.8 mends, on the same outline; release 1.3 (55c1a7d, run release-4) also had the M6 straps as supply pins, which a top cannot reach. Release-14's, release-13's and release-12's abstracts equal release-11's byte for byte, which has release 1.7's outline and the same 883 signal pin shapes and 42 supply pin shapes of each net (the LEF compared pin for pin), and release 1.7's floorplan equalled route-23's, so the outline and pin figures read from route-23's database and abstract hold for it where no other run is named. The clock, timing, power and schedule figures are release-14's, read on sign-off's parasitics of its database. Where a figure comes from another run, that run is named. Coordinates are in µm from the block's south-west corner, in orientation R0.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Outline
     - 169.56 x 254.34 µm (43,125.9 µm²), the PLL notch included
     - fixed at the RTL freeze (0758ba5), route-23
   * - Core
     - 167.40 x 252.18 µm, 1.08 µm inside the outline
     - route-23
   * - PLL keep-out (notch)
     - 0 to 30 by 0 to 30, free of cells, routing and supply shapes on every layer
     - route-23 (empty, scripts/cell_mix.tcl in run release-2), route-23's abstract
   * - Signal routing
     - M2 to M7 (M1 only inside cells), 720,566 µm of wire: M2 91,445, M3 237,775, M4 90,769, M5 140,676, M6 110,664 and M7 49,237 µm
     - route-20
   * - Clock routing above the leaves
     - M4 to M7, twice the spacing
     - route-20
   * - Supply
     - M1 and M2 rails, M5 straps, M6 straps, M7 straps over the macros (the supply pins)
     - release-5
   * - Unused layers
     - M8, M9 and Pad carry nothing of the block (no wire on them, no net above M7)
     - route-23
   * - Macros inside
     - 17 x ``fakeram_256x64``, 1 x ``fakeram7_128x64``, 6 x ``fakeregfile_64x64``, 13,703.7 µm²
     - route-23
   * - Standard cells
     - 62,271 cells, 8,880.2 µm²
     - release-6

In the drop-in trial (``make drop-in``, on route-23's abstract in run release-2) the block was placed in R0 at (17.28, 17.28) µm. That offset is a multiple of every track pitch of the kit and of the row height, so the block's pins stay on the top's tracks. Other orientations and offsets have not been tried.

Pins
----

There are 883 signal pins and two supply nets. Every signal pin lies on the outline. Pins on the west and east edges are M4 rectangles 0.084 µm deep and 0.024 µm wide. Pins on the north edge are M5 rectangles of the same size turned through 90 degrees. Within a group the pins stand 0.096 µm (two tracks) apart, so each interface occupies a short stretch of its edge, with its clock and reset in the middle of the group. Positions below are pin centres along the edge (y on the west and east edges, x on the north and south edges), from the pin report of route-23's abstract. They are the same as route-20's, whose pin report differs in no line.

South edge, M5:

.. list-table::
   :header-rows: 1

   * - Pin
     - Shape on M5 (x, y)
   * - ``clk_core``
     - 31.008 to 31.032, 0 to 0.200
   * - ``rst_core_n``
     - 31.968 to 31.992, 0 to 0.200

The keep-out ends at x = 30.000, so the west side of ``clk_core`` lies 1.008 µm east of the notch. Both south pins have M5's minimum width and stand on M5 tracks, so a top reaches them with a minimum-width M5 wire from the south. Up to run route-20 they were 0.048 µm wide, which M5's width table does not list and which a top's minimum-width wire could not meet under the kit's rect-only rule (run handoff-1).

West edge, M4 (x = 0):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - From (y)
     - To (y)
   * - ``usb_cmd_bytes``, ``_data``, ``_last``, ``_ready``, ``_stream``, ``_valid``
     - 151
     - 72.204
     - 86.604
   * - ``clk_usb``, ``rst_usb_n``
     - 2
     - 86.700
     - 86.796
   * - ``usb_dout_bytes``, ``_data``, ``_last``, ``_ready``, ``_stream``, ``_valid``
     - 151
     - 86.892
     - 101.292
   * - ``usb_din_bytes``, ``_data``, ``_last``, ``_ready``, ``_stream``, ``_valid``
     - 151
     - 181.836
     - 196.236
   * - ``usb_prime_dir``, ``_packets``, ``_ready``, ``_stream``, ``_valid``
     - 24
     - 196.332
     - 198.540
   * - ``usb_sts_bytes``, ``_data``, ``_last``, ``_ready``, ``_stream``, ``_valid``
     - 151
     - 198.636
     - 213.036

East edge, M4 (x = 169.56):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - From (y)
     - To (y)
   * - ``emu_rx_data[63:0]``, with ``clk_emu_rx`` at 115.116 and ``rst_emu_rx_n`` at 115.212 among them
     - 66
     - 112.044
     - 118.284
   * - ``emu_rx_frame``
     - 1
     - 118.380
     - 118.380
   * - ``emu_tx_data[63:0]``, with ``clk_emu_tx`` at 131.244 and ``rst_emu_tx_n`` at 131.340 among them
     - 66
     - 128.172
     - 134.412
   * - ``emu_tx_frame``
     - 1
     - 134.508
     - 134.508

North edge, M5 (y = 254.34):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - From (x)
     - To (x)
   * - ``apb_irq``, ``apb_paddr[11:0]``, ``apb_penable``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[31:0]``, ``apb_pwrite``, with ``clk_apb`` at 80.748 and ``rst_apb_n`` at 80.844 among them
     - 84
     - 76.812
     - 84.780
   * - ``scan_enable``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - 104.748
     - 107.820

Every pin's position is listed in ``build/uasp/reports/abstract_pins.rpt``, which the abstract's generator writes beside the LEF.

Abstract
--------

The LEF abstract ``uasp.lef`` is written by ``flow/abstract.tcl`` from the routed database. It starts from OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` and changes the obstructions as follows, because that command covers the whole outline on every layer the block uses, the notch and the pins included.

- The notch is free on every layer. The keep-out's own obstructions in the database are left out of the abstract, so M8, M9 and Pad carry no obstruction at all.
- M1 to M7 and the implant layers are obstructed over the rest of the outline.
- Each signal pin has a window on its own layer, the pin grown by two track pitches, where the block's metal of other nets stays obstructed and its own metal is given as more of the pin.
- The supply pins are left clear of the cover on their own layer, which keeps to their edges. They are the M7 straps over the macros (Supplies and power), and M8 and above carry no obstruction.
- A pin wider than its layer's minimum would be given as its metal on the layer above, with both layers opened towards the notch. Since the floorplan gives every pin its layer's minimum width, no pin of the released database takes this path.
- The outline less the notch is given on the OVERLAP layer, which is what lets a placer put a macro in the notch.

The kit's technology LEF has the OVERLAP layer commented out. A top must therefore create it before it reads the abstract, in OpenROAD with ``odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP``. Without it the reader warns (ODB-0176) and drops those shapes, and the placer sees the whole rectangle. The abstract is read back after it is written and replaces the previous one only if every pin matches the database, lies on its edge and layer and is clear of obstructions, the notch is free on every layer, and every layer the block routes on is obstructed. Route-23's abstract passed that read-back with 883 signal pins on their edges, 112 shapes of the block's metal obstructed and 1,056 added to their pins in the pin windows, and its supply pins clear of the cover on M6 (run release-2).

``make drop-in`` builds a top with the block from this abstract and a placeholder PLL of 30 x 30 µm in the notch, driving ``clk_core`` from an M5 pin on its south edge, and a top port driving ``rst_core_n``. It joins M8 straps of the top to the block's supply pins (Supplies and power), then routes both nets. On route-23's abstract ``check_placement`` passed, the PLL touched no shape of the abstract on any layer, and both nets were routed without a router marker, ``clk_core`` in 3.51 µm on M5 and M6 and ``rst_core_n`` in 22.24 µm on M4 to M6, but the supply join failed (run drop-in-2). In run handoff-1 the check failed on a PLL of 32 x 32 µm and on the unmodified output of ``write_abstract_lef``. Note that OpenROAD's ``check_placement`` does not judge one macro against another, so the drop-in check tests the PLL against every shape of the abstract itself.

Clocks
------

All functional clocks are mutually asynchronous. The top balances its own clock tree against the block's insertion delay, the arrival at the block's registers after the pin. The figures are from sign-off's parasitics of run release-14 (``scripts/clock_report.tcl``), with the macro clock pins left out of the spread.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Slow corner, earliest, mean and latest (ps)
     - Fast corner, earliest, mean and latest (ps)
   * - ``clk_core``
     - 900 MHz
     - south, beside the notch
     - 266.7, 288.5, 322.1
     - 194.7, 211.0, 235.6
   * - ``clk_usb``
     - 312.5 MHz
     - west
     - 270.7, 282.0, 291.0
     - 159.6, 170.1, 177.5
   * - ``clk_emu_rx``
     - 100 MHz
     - east
     - 97.7, 100.6, 103.5
     - 61.8, 65.3, 68.2
   * - ``clk_emu_tx``
     - 100 MHz
     - east
     - 276.8, 280.4, 282.9
     - 149.9, 153.4, 156.0
   * - ``clk_apb``
     - 100 MHz
     - north
     - 270.9, 271.8, 272.4
     - 144.7, 145.6, 146.4

The slow corner is SS, 0.63 V, 100 C and the fast corner FF, 0.77 V, 0 C. The typical corner, TT at 0.7 V and 25 C, has timing views as well (Views). In run release-14 ``clk_core``'s registers come from 266.7 to 322.1 ps after the pin at the slow corner (mean 288.5 ps, spread 55.4 ps) and from 194.7 to 235.6 ps at the fast corner (mean 211.0 ps, spread 41.0 ps), within the project's limits of 350 ps insertion delay and 80 ps of spread. Every other domain comes at most at 291.0 ps with at most 20.3 ps of spread (``clk_usb`` at the slow corner). The scheduler's clock gates are cloned per cluster of registers and hang on the register tree's leaf drivers, so the gated registers lie as deep as the ungated ones (doc/plan.rst, The tree as built). The top must balance against the figures given here, which the views carry. The trunk from the pin to the register root takes 114.0 ps (slow) and 82.9 ps (fast) of the insertion delay. The core's registers lie within (1.1, 1.1) to (165.9, 252.4) µm, the farthest 365.9 µm (Manhattan) from the pin. Sign-off's worst clock-pin slew at the typical corner is under its 60 ps limit (README, Targets and results).

``clk_core`` comes straight from the PLL output in the notch, without buffering at the top. ``clk_emu_rx`` is the link receiver's divided forwarded clock and must reach its pin unchanged, routed with ``emu_rx_data`` and ``emu_rx_frame``, because those inputs are timed at the pin and any delay that the top adds to the clock must be matched on all 65 inputs. The emulator budgets hold only for the clock and data phase that the link receiver and transmitter give at the pin, and that relation must be written into the top's constraints, as "FPGA LVDS resources: Xilinx 7-series LVDS primitives and Altera/Intel LVDS IP cores", chapter 4, section 4.3.4, notes for source-synchronous clocks. In scan shift the chip's clock controller drives one 100 MHz test clock into all five clock pins. The block has no clock multiplexer.

Port budgets
------------

The budgets are those of the block's constraints, ``func`` and ``shift``, under which run release-4 signed off in both modes at every corner, and under which runs release-6, release-7, release-8, release-9, release-11, release-12, release-13 and release-14 signed off (``signoff run --record``) in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and reference
     - Input delay, max / min
     - Output delay, max / min
   * - ``usb_*``
     - ``clk_usb``, its mean arrival at the block's registers
     - 1,440 / 0 ps
     - 1,600 / 0 ps
   * - ``emu_rx_*``
     - ``clk_emu_rx`` at the pin
     - 3.5 / 0 ns
     -
   * - ``emu_tx_*``
     - ``clk_emu_tx`` at the pin
     -
     - 4.0 / 0 ns
   * - ``apb_*``
     - ``clk_apb``, its mean arrival at the block's registers
     - 5.0 / 0 ns
     - 5.0 / 0 ns
   * - ``rst_core_n``, ``rst_usb_n``, ``rst_emu_rx_n``, ``rst_emu_tx_n``, ``rst_apb_n``
     - own domain, without clock latency, no hold check
     - one period of the domain (1,111 ps, 3,200 ps, 10 ns, 10 ns, 10 ns)
     -
   * - ``scan_enable``, ``scan_in``, ``scan_out`` (``func``)
     - every domain, without clock latency, no hold check
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - test clock, its mean arrival
     - 4.0 / 0 ns
     - 4.0 / 0 ns
   * - every other port (``shift``)
     - test clock, its mean arrival
     - 5.0 / 0 ns
     - 5.0 / 0 ns

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Cells and nets carry a 5% derate, and the macros 10% on their own delays, because their views are typical only. Every timing figure through a macro is therefore an estimate.

Resets
------

The five resets are active low and asynchronous at the pins, and each is synchronized inside the block in its own domain. Their minimum lengths are given in Interface, Clocks and resets, in cycles of each reset's own clock with every clock running. At power-up all five can be asserted together and held for 160 ns once every clock is stable, and they can be released in any order. ``rst_core_n`` must be held until the PLL is locked, and ``rst_emu_rx_n`` until the link receiver's divided clock is stable. ``clk_usb`` must keep running during a core reset, since the core side of each USB crossing stays in reset until the USB side has closed any packet in progress. A reset of one domain alone is allowed at any time and has the effect given in Interface, Resets.

Supplies and power
------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins are vertical M7 straps, 0.288 µm wide, laid over the macros only: two pairs over each staging and store macro and one pair over each FIFO macro, at a pitch of 8.1 µm within each macro, 42 shapes for each net. The grid below them is the M1 and M2 rails, M5 straps at 5.4 µm over the core and at 2.7 µm over each macro (which reach the macros' M4 supply pins), and horizontal M6 straps at 5.4 µm over the whole core, joined to the M7 pins through V6 cuts at a pitch of 78 nm. The channels, the spine and the bands carry no M7 supply shape, so that the clock tree and the channels' vertical traffic keep every M7 track there (``flow/pdn.tcl``, run supply-1). The pins as built in run release-5 (µm, from the block's south-west corner; each VSS strap stands 0.384 µm west of its VDD strap):

.. list-table::
   :header-rows: 1

   * - VDD strap (x)
     - Over
     - Extent (y)
   * - 2.320 to 2.608
     - the four USB FIFO macros on the west edge
     - 88.2 to 110.1, 115.2 to 137.1, 147.6 to 164.1, 174.6 to 196.5
   * - 38.604, 46.704, 70.324, 78.424, 91.044, 99.144, 122.764 and 130.864 (each 0.288 wide)
     - the staging array's four macro columns, two straps a column
     - 61.2 to 93.9, 104.4 to 137.1, 147.6 to 180.3, 190.8 to 223.5
   * - 64.824 and 72.924
     - the command store
     - 1.8 to 39.9
   * - 96.544 and 104.644
     - the status store
     - 1.8 to 18.3
   * - 161.360 to 161.648
     - the two emulator FIFO macros on the east edge
     - 99.0 to 120.9, 131.4 to 153.3

A top joins them from its own M8 grid: horizontal M8 straps of each net no more than 16 µm apart, the shortest pin shape being 16.5 µm long, with V7 cuts where they cross a pin of the same net. The drop-in top (``make drop-in``) does so with M8 straps at a pitch of 10.8 µm and checks that every pin shape of the abstract has a V7 cut (Abstract). The block needs nothing from M8 but those crossings, and its abstract leaves M8 and above free.

The static IR drop is at most 3% per rail, measured with the supply entering only at these pins. Sign-off's analysis of run release-13 feeds each net only over its 42 pin shapes on M7 and gives 2.07% (14.5 mV) on VDD and 2.14% (15.0 mV) on VSS at 125.5 mW in the workload of the testbench (run release-6: 1.92% and 1.95% at 124.1 mW; release-5: 107.8 mW of its 124.1 mW in the macros). The drop-in top joined its M8 straps at a pitch of 10.8 µm to all 42 pin shapes of each net on run release-13's abstract, with 2,088 V7 cuts on VDD and 2,232 on VSS, and routed with no router marker (``make drop-in`` in ``make views-check``), as on release-5's. The macros' power is only what their views state, so power and drop are estimates. The top's own drop from the chip supply to the M8 straps adds to this, so the top must hold its drop within the chip's budget less the block's.

Up to release 1.3 the supply pins were the M6 straps, which the abstract's M7 cover hid from a top (PDN-0006 in the drop-in top). Straps at 10.8 µm over the whole core on M7 (runs route-22 and route-24) cost the core tree its targets, because clock nets above the leaves lost their M7 tracks in the spine and channels (run supply-1).

Skew schedule
-------------

The block's core tree is skewed on purpose at some of its sinks. The schedule is delivered so that the top's owner can see which sinks are skewed and by how much. The block's port timing already includes it. Offsets are against the mean arrival of the domain's registers and lie within 100 ps of it. The routed tree must match each offset within 15 ps. The table is ``uasp_schedule.csv`` with one row for each sink (clock pin, group, clock, offset, the path that pays for it, measured arrival against the mean and its difference from the offset at both corners, setup slack of the paying path at the slow corner and hold slack at the fast one), and ``uasp_schedule.txt`` summarises it. Both are written by ``make schedule-table``, which fails when a sink of any group is off by more than 15 ps at either corner. The figures below are from the table of release-14's database on sign-off's parasitics, against register means of 288.5 ps (slow) and 211.0 ps (fast) for ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Offset (ps)
     - Measured, slow (ps)
     - Measured, fast (ps)
     - Off by more than 15 ps, slow / fast
     - What sets the offset
   * - staging SRAM clock pins
     - 16
     - -55
     - -60.2 to -39.4
     - -58.4 to -19.4
     - 1 / 4
     - 50 ps of macro hold on the inputs from the bank input registers
   * - command and status store clock pins
     - 2
     - -55
     - -60.2, -60.6
     - -52.5, -52.7
     - 0 / 0
     - the same, on the store registers
   * - core-side register-file clock pins
     - 6
     - -55
     - -63.3 to -55.9
     - -59.4 to -46.6
     - 0 / 0
     - the same, on the core-side pointer and write data registers
   * - strip-side register-file clock pins
     - 6
     - 0
     - -4.6 to 14.7
     - -13.2 to 1.4
     - 0 / 0
     - none (hold buffers on the write inputs); the ECO puts an SLVT buffer ahead of the USB ingress high write clock's tap, whose LVT delay buffers gave its lead back at the fast corner
   * - crossbar registers, the read ports' data registers that take data from the east bank pairs
     - 256
     - 0
     - -11.5 to 12.6
     - -8.5 to 14.3
     - 0 / 0
     - the bank-to-port stage has 371.2 ps of setup slack into the read ports' data registers (596.2 ps from the east pairs), so it needs no time from the stage after it (627.6 ps); the ECO puts a delay buffer ahead of a leaf driver whose registers of this group come early where that leaves fewer misses (it judged eight such leaves and left each as it was), and the schedule trim takes the tree stage's dummy loads off three level-5 nets with late registers of this group, moves two of their leaves to an earlier buffer, and moves the four latest registers of the group to an earlier leaf
   * - credit loop: pick state, grant, the entries' need and order state, release pass and counts, and the slot pool
     - 1,036
     - 0
     - -15.5 to 20.1
     - -13.9 to 14.7
     - 70 / 0
     - the loop's worst setup slack is 25.0 ps into the pick state, 38.5 ps into the entries and 25.0 ps out of them, so no part has time to give for an early or late clock

The figures are run release-14's, from ``views/uasp_schedule.txt`` (``scripts/schedule_table.tcl`` on sign-off's extraction). The far macro groups' branch arrives at the tree stage as sign-off reads it within 3 ps, but the register mean comes about 27 ps earlier on sign-off's extraction than the tree stage estimates, so those pins come late with no delay buffer to give back (doc/plan.rst, The tree as built; run sched-branch). The ECO's first round, on sign-off's extraction of the detailed route, therefore takes delay buffers out ahead of late pins, moves a far pin's tap to the branch leg ahead of its group buffer and sizes it up, judges the pins that lost delay buffers again at both corners, puts an SLVT buffer ahead of a strip-side tap that is early at the fast corner, and puts a delay buffer ahead of the crossbar leaves whose registers come early (``flow/eco_schedule.tcl``). The schedule trim after the ECO (``flow/trim_edits.tcl``) then puts an SLVT buffer ahead of the emulator receive FIFO's read-clock tap, which the ECO's move a level higher left early at the slow corner, and leaves the macro legs' nets as the ECO routed them.

The offsets are made at the slow corner, and a core-side pin keeps its lead at the fast corner only where its branch carries its delay in cells. Sign-off extracts the same parasitics for both corners, so a long net of the early branch keeps its delay while the register tree's cells lose a quarter of theirs (run schedule-corners-1), and a tap moved up gains about half as much at the fast corner as at the slow one. An offset made of SLVT cells shrinks with them, so a far pin meets -55 +/- 15 ps at both corners only between about -70 and -62.5 ps at the slow corner (doc/plan.rst, The tree as built). In run release-14 one core-side pin misses at the slow corner (bank 7 low, 15.6 ps late), and four come 20.3 to 35.6 ps late at the fast corner (bank 3 low, bank 6 low and bank pair 7). These misses are open items (signoff/pending).

The crossbar and credit-loop offsets derive to zero. The crossbar's registers stay on the register tree; the ECO delays the leaves whose registers of the group come early, and the schedule trim lightens the nets above its late leaves and moves its four latest registers, on two leaves of the farthest buffer below one second-level buffer of the register tree, to an earlier leaf (runs/release-13.rst, runs/release-14.rst). In run release-14 all 256 lie within 15 ps at both corners, the latest at +12.6 ps (slow) and +14.3 ps (fast). The credit loop's pick, grant and release count registers arrive up to 15.5 ps before the mean at the slow corner, beside the clock entry, and the entries' registers, behind the scheduler's gate clones, from 5.2 ps before to 20.1 ps after it; 70 of the loop's 1,036 registers lie outside 15 ps at the slow corner and none at the fast one. Every part's setup and hold slack on both sides is in ``uasp_schedule.txt``. Hold at the paying paths is at least 30.6 ps on the crossbar and 29.2 ps on the credit loop (fast corner, run release-14).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_enable``
     - high while shifting, low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``

Each chain lies within one clock domain. In run release-5, as in release-4 and route-23, chain 0 holds 73 flops of ``clk_apb``, chains 1 to 11 hold 780 or 781 flops of ``clk_core`` each (29 lockup latches in chains 9 to 11), chain 12 holds 207 flops of ``clk_emu_rx``, chain 13 221 of ``clk_emu_tx``, and chains 14 and 15 hold 517 and 518 of ``clk_usb`` (8 lockup latches). Shift runs at 100 MHz, and every chain flushed in the scan-shift simulation of run release-5. The block has no capture mode of its own, and ``scan_out`` carries no meaning in functional mode.

Views
-----

The views are written into ``build/uasp/views/`` by ``make views``, which builds them again only when the final database, the scripts and constraints that make them, sign-off's configuration or the run name change, one mode and corner a session, from sign-off's own extraction of the final database, which the target runs first (``signoff run --only slack``), and the skew table with them. ``make signoff`` builds them before sign-off, which compares the committed copies in ``views/`` (the abstract, the timing models, the top's SDC and the skew table) with them. The views below are route-23's, built by ``make views`` at the release commit (run release-2).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``uasp.gds``
     - the block's layout, with the macros referenced by name and left empty
   * - ``uasp.lef``
     - the abstract described above
   * - ``uasp_<mode>_<corner>_late.lib``, ``uasp_<mode>_<corner>_early.lib``
     - twelve timing models, a late and an early one for ``func`` and ``shift`` at the slow, typical and fast corners, with every arc measured with the 5% derate in place (the late model on the longest paths, the early one on the shortest) and the latest and earliest register of each clock on its clock pin
   * - ``uasp_slow.spef``, ``uasp_typ.spef``, ``uasp_fast.spef``
     - sign-off's parasitics of the routed block
   * - ``uasp.v``
     - the netlist after scan insertion and hold repair
   * - ``uasp_func.sdc``, ``uasp_shift.sdc``
     - the top's constraints for each mode, written from the block's own, with the three corners in one file picked by ``uasp_corner`` (``slow``, ``typ`` or ``fast``)
   * - ``uasp_schedule.csv``, ``uasp_schedule.txt``
     - the skew schedule described above

The models are per mode, because shift mode's case analysis on ``scan_enable`` leaves the data ports with hold checks only. In the top's constraints the budgets that the block counts from its mean arrival are given as numbers, the bounds set with ``-ignore_clock_latency`` (resets, ``scan_enable``, ``scan_in``, ``scan_out``) are moved by the latency that the models' arcs include, the functional clocks stand in asynchronous groups, and the block instance is held at a derate of 1.0. Route-23's ``uasp_func.sdc`` gives ``clk_core``'s latest register at 345.66 ps (slow), 283.43 ps (typical) and 251.88 ps (fast), and its earliest at 208.05, 174.16 and 149.81 ps, taken over every register clock pin, the scheduled sinks included. The budgets count from the ideal clock edge at the top's port, through the block's ``BUFx4`` at the pin, so a top whose clock reaches the block later must add that latency to them.

``make views-check`` times each mode and corner flat, as sign-off does, and again at a one-instance top on the models, the LEF and the top's constraints, and fails on any port or clock figure more than 5 ps apart, and on any port that has a path flat but none in the view, unless the port is held constant, drives or is driven by nothing, or is covered by a false path. Shift mode reads the clock gates' Liberty with the condition of their falling arc, (ENA) + (!ENA * SE), blanked, as sign-off does, because OpenSTA would otherwise drop the gates' rising arc under ``scan_enable`` and leave the registers behind the scheduler's gates without a clock. Up to release 1.2 the shift models had no arcs at ``scan_in[10]``, ``[11]``, ``[14]``, ``[15]``, ``scan_out[9]``, ``[10]``, ``[11]``, ``[14]``, ``[15]`` and the 132 ``usb_cmd_data`` and ``usb_cmd_bytes`` inputs (run views-4). Release-4's views passed it in both modes at the slow, typical and fast corners (1,624 checks in ``func`` and 1,629 in ``shift`` for each corner), with the largest difference 1.23 ps (setup at ``emu_rx_data[36]``, slow corner).

What a top must not do
----------------------

- Place anything but the PLL in the notch, or route into the notch on any layer except the PLL's own wires to ``clk_core`` and ``rst_core_n``.
- Buffer ``clk_core`` between the PLL and the pin.
- Reach ``clk_core`` or ``rst_core_n`` on any layer but M5, or with a wire wider than M5's minimum.
- Route over the block on M1 to M7.
- Add delay to ``clk_emu_rx`` that is not matched on the 65 receive inputs.
- Stop ``clk_usb`` during a core reset, or release ``rst_core_n`` before the PLL is locked.
- Time the block on its timing models with the block's own constraints in place of ``uasp_func.sdc`` and ``uasp_shift.sdc``, or with their budgets left short of the top's own clock latency to the block's pins (Views).
