Plan
====

Muslin-UASP is the USB Attached SCSI stream proxy of the storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of 1 KB slots, and carries commands and data over a 64-bit link to a storage device that runs in a hardware emulator. Commands and write data reach the device in tag order, and the device's read data and status return on the stream that asked for them. What is seen at the ports and registers is specified in Interface. This document gives the implementation and derives its sizes and margins.

The block is built flat in ASAP7 as one level with the top module ``uasp``. The core clock runs at 900 MHz (1.111 ns). One level is used because the skew schedule on the SRAM, crossbar and credit-loop sinks needs a single core clock tree over the whole staging array.

Design
------

Units and data flow
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks
     - Function
   * - ``usb_ingress``
     - usb, core
     - Command and data-out pipes into the core. Command IUs cross in a 4-entry flop FIFO. Data-out crosses in a paired 64x64 FIFO (128 bits, 64 entries, one 1 KB packet) beside a 4-entry flop FIFO of packet descriptors (stream, byte count), pushed after each packet's last beat.
   * - ``usb_egress``
     - core, usb
     - Status and data-in pipes and the prime channel. Status IUs cross in a 4-entry flop FIFO, data-in in a paired 64x64 FIFO with its own descriptor FIFO.
   * - ``pipe_unit``
     - core
     - Parses Command and Task Management IUs, writes each command into the command store with its sequence number, and builds Read Ready, Write Ready, Sense and Response IUs.
   * - ``stream_scheduler``
     - core
     - State, held slots, packet credit and the device's outstanding request for each of ``STREAMS`` streams. Picks one stream a cycle and grants it 1 to 16 packets.
   * - ``staging_buffer``
     - core
     - Sixteen 256x64 macros as eight 128-bit bank pairs behind a four-port bank crossbar. Holds 32 slots of 1 KB.
   * - ``command_store``
     - core
     - One 256x64 macro, eight words a stream.
   * - ``status_store``
     - core
     - One 128x64 macro, four words a stream for the STATUS payload.
   * - ``resequencer``
     - core
     - Sends CMD, WDATA, RCREDIT and ABORT frames, commands and write data in sequence order. Routes RDATA into slots and STATUS into the status store, and reports the end of each command to the scheduler.
   * - ``emu_rx_port``
     - emu_rx, core
     - Registers received words at the pin, checks training, tracks frames and crosses words in one 64x64 FIFO.
   * - ``emu_tx_port``
     - core, emu_tx
     - Crosses frames in one 64x64 FIFO and sends training groups until the link is up, then frames and idle words.
   * - ``apb_regs``
     - apb, core
     - APB3 registers of Interface, Registers. Core-side registers are reached by a request and acknowledge handshake.

Data flows from west to east. The USB pipes enter on the west edge, staging occupies the middle, and the emulator link leaves on the east edge. The command, status and prime paths are short and stay in the south band with the control units.

A write enters as a Command IU, is stored and numbered, and leaves as a CMD frame. Each WREQ from the device raises the stream's need. A grant sends a Write Ready IU on the first grant and a data-out prime on every grant. Host packets land in the data-out FIFO, are written into slots by the data-out port, and leave as WDATA frames through the transmit port once their write is the head write. A read is granted by RREQ and answered with RCREDIT. RDATA is written into slots by the receive port and leaves through the data-in port behind a data-in prime. The STATUS payload is kept in the status store until its Sense IU can be sent.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
     - Write clock
     - Read clock
   * - Staging banks
     - ``fakeram_256x64``
     - 16
     - ``sram_1rw``
     - core
     - core
   * - Command store
     - ``fakeram_256x64``
     - 1
     - ``sram_1rw``
     - core
     - core
   * - Status store
     - ``fakeram7_128x64``
     - 1
     - ``sram_1rw``
     - core
     - core
   * - Data-out FIFO (pair)
     - ``fakeregfile_64x64``
     - 2
     - ``regfile_2clk``
     - usb
     - core
   * - Data-in FIFO (pair)
     - ``fakeregfile_64x64``
     - 2
     - ``regfile_2clk``
     - core
     - usb
   * - Receive FIFO
     - ``fakeregfile_64x64``
     - 1
     - ``regfile_2clk``
     - emu_rx
     - core
   * - Transmit FIFO
     - ``fakeregfile_64x64``
     - 1
     - ``regfile_2clk``
     - core
     - emu_tx

The PDK ships no usable simulation model for ``fakeram7_128x64`` or ``fakeregfile_64x64``, so the project's own models in ``rtl/macros/`` are written from the Liberty pins. All three macros have typical views only. Their delays carry a 10% derate, and every figure that rests on them is an estimate. The pins lie on the macro's left edge on M4, and M1 to M4 are obstructed over the macro.

Emulator link
~~~~~~~~~~~~~

The link delivers deserialized 64-bit words on the receiver's divided forwarded clock, with a frame flag on each frame's header word. The flag gives word alignment without a search of the data, in the way that a frame flag does for the receiver in "LVDS ADC receiver design and debug notes", section 3.4. Training, lock and the link-down conditions are those of Interface, Link training. The received words stay in the ``clk_emu_rx`` domain until they enter the receive FIFO, which does only the clock-domain crossing and is guarded by its full and empty flags, as described in section 3.5 of the same notes. The core drains one word a core cycle, nine times the link rate, so the receive FIFO never fills while the core is out of reset.

On the transmit side the frame sender pushes whole frames, and the transmit port starts a frame only once its payload or 15 words of it stand behind the header, so a started frame never runs dry. Three things keep a word without the frame flag from reaching the port's head between frames, and ``make formal`` proves each (run mutants-4). The sender pushes a frame of more than 15 payload words at one word within 8 core cycles of FIFO room, which rests on a staged transmit read waiting at most three cycles (Bank rotation). ``link_up`` stays low for at least 16 core cycles once it falls, so a command frame whose header was dropped is never continued. ``rx_link_up`` stays low for at least 130 receive cycles after a drop, and in that time the transmit port empties its FIFO, which needs 69 transmit cycles. The last holds while ``clk_emu_rx`` runs at most 1.8 times as fast as ``clk_emu_tx`` and every ``clk_emu_tx`` period holds 8 to 10 ``clk_core`` edges, which the nominal 100 and 900 MHz give with room.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Enters
   * - ``clk_core``
     - 900 MHz
     - core PLL
     - south edge, beside the PLL keep-out
   * - ``clk_usb``
     - 312.5 MHz
     - USB device controller
     - west
   * - ``clk_emu_rx``
     - 100 MHz
     - link receiver's divided forwarded clock
     - east
   * - ``clk_emu_tx``
     - 100 MHz
     - link transmitter
     - east
   * - ``clk_apb``
     - 100 MHz
     - control fabric
     - north
   * - ``clk_scan`` (shift only)
     - 100 MHz
     - test clock, into all five clock ports
     - all five clock pins

The functional clocks are mutually asynchronous. The block has two modes. In ``func`` the five clocks run as above. In ``shift`` the chip's clock controller drives the one test clock into every clock port and ``scan_enable`` is high. The block therefore has no clock multiplexers, and both modes use the same trees. Clock gates are ICG cells behind ``clock_gate``, with their test enable on ``scan_enable``.

Resets
------

Each domain has its own active-low reset, synchronized in that domain by ``reset_sync`` and applied synchronously, because the ASAP7 scan flops have no asynchronous reset. Every crossing is held in reset on both sides while either side's domain is in reset, except the register handshake, whose toggles only the core reset clears. A register write is sent to the core only at the edge that completes its APB access, so an access that the APB reset cuts has no effect in the core. The port-visible outcome of each reset is given in Interface, Resets. Internally a reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic held in reset
     - Crossings held
   * - ``rst_core_n``
     - every core unit, every stream and every slot
     - the far side of every crossing (USB, receive, transmit, APB)
   * - ``rst_usb_n``
     - USB side of ``usb_ingress`` and ``usb_egress``
     - core side of every USB crossing. The core then aborts every active stream as in Interface, Resets.
   * - ``rst_emu_rx_n``
     - receive pin registers, training and frame tracking
     - core side of the receive FIFO, receive side of the lock state sent to the transmitter
   * - ``rst_emu_tx_n``
     - transmit training and framing
     - core side of the transmit FIFO, and the receive port's link state
   * - ``rst_apb_n``
     - APB registers and the APB side of an access in progress
     - none

The ``clock_gate`` wrapper is held open while its domain's reset is asserted, so that a synchronous reset reaches every flop behind a gate whose enable is itself in reset. An APB access to a core register while the core is in reset, and for up to two ``clk_apb`` cycles after, while the APB side's synchronized copy of the core reset is still high, completes at once with ``apb_pslverr`` high and zero read data.

Crossing reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~

A synchronized copy of each reset is sent to the far side of each of its crossings, and the far side returns an acknowledge once it has reset its pointers. On the USB crossings the USB side first closes a packet in progress (an outbound packet with ``last`` on its next beat, an inbound one accepted and dropped up to its ``last``). The core side of each USB crossing stays in reset until that acknowledge arrives, even after ``rst_core_n`` has been released. A controller that pauses a packet for longer than the core reset therefore keeps the crossing in reset until the packet is closed, and the minimum core reset below does not depend on the controller. ``clk_usb`` must keep running during a core reset.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough for its assertion to reach the far side of every crossing that it holds, for that side to clear its pointers, and for the acknowledge to return. With two-stage synchronizers this is, in the reset's own cycles, two cycles for the port synchronizer and three for the acknowledge (one cycle to the sampling edge and two stages). On the far side it is three cycles to see the reset and four held cycles to clear the Gray pointer register, its two synchronizer stages and the output register, seven far cycles in all.

.. list-table::
   :header-rows: 1

   * - Reset
     - Slowest far domain
     - Own side
     - Far side
     - Needed
     - Specified
   * - ``rst_core_n``
     - 100 MHz (receive, transmit, APB)
     - 5 x 1.111 = 5.6 ns
     - 7 x 10 = 70 ns
     - 75.6 ns, 68 cycles
     - 128 cycles, 142.2 ns
   * - ``rst_usb_n``
     - core
     - 5 x 3.2 = 16.0 ns
     - 7 x 1.111 = 7.8 ns
     - 23.8 ns, 8 cycles
     - 32 cycles, 102.4 ns
   * - ``rst_emu_rx_n``
     - 100 MHz (transmit, lock state)
     - 5 x 10 = 50 ns
     - 7 x 10 = 70 ns
     - 120 ns, 12 cycles
     - 16 cycles, 160 ns
   * - ``rst_emu_tx_n``
     - 100 MHz (receive, link state)
     - 5 x 10 = 50 ns
     - 7 x 10 = 70 ns
     - 120 ns, 12 cycles
     - 16 cycles, 160 ns
   * - ``rst_apb_n``
     - none
     - 3 x 10 = 30 ns
     - none
     - 30 ns, 3 cycles
     - 8 cycles, 80 ns

The APB reset holds no crossing, so it needs only the port synchronizer's two cycles and one cycle to end an access and clear the registers. The core reset has the largest margin because its far sides run nine times slower than its own clock. Its 128 cycles still hold if the 100 MHz clocks run as slow as 51 MHz ((142.2 - 5.6) / 7 = 19.5 ns). The closing of a paused USB packet is not part of any length, because the handshake above covers it.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.5 times as tall as wide. Starting utilization is the area of standard cells and macros over the core area less the PLL keep-out, taken after the scan swap and before placement. ``flow/floorplan.tcl`` solves the width for 53% and holds it at 169.56 µm, the specification's die of 169.56 x 254.34 µm, so a netlist larger than the frozen one starts above 53%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (µm²)
     - Basis
   * - 17 x ``fakeram_256x64`` at 16.72 x 42.0 µm
     - 11,938
     - LEF, 702.2 each
   * - 1 x ``fakeram7_128x64`` at 16.72 x 21.6 µm
     - 361
     - LEF
   * - 6 x ``fakeregfile_64x64`` at 8.36 x 28.0 µm
     - 1,404
     - LEF, 234.1 each
   * - Macros
     - 13,704
     -
   * - Standard cells, from synthesis at ``STREAMS`` = 17
     - 8,064
     - run place-2, after the scan swap: 55,579 cells (50,041 without buffers and ties)
   * - Standard cells, estimate until then
     - 7,000
     - 50,000 cells at about 0.14 µm²
   * - Cells and macros
     - 20,704
     - estimate
   * - Core less keep-out at 53%
     - 39,064
     - 20,704 / 0.53
   * - PLL keep-out
     - 900
     - 30 x 30 µm
   * - Core
     - 39,964
     - about 163 x 245 µm

With a width ``W`` and a height ``1.5 W``, ``1.5 W² = 39,964`` gives ``W = 163.2`` µm. The core is taken as 163 x 245 µm (39,935 µm²), which gives 53.0% over the 39,035 µm² outside the keep-out. The same arithmetic on the synthesized area, with the floorplan's core margin and its rounding to the row and track grid, gives a die of 169.56 x 254.34 µm (43,126 µm²) and a starting utilization of 53.1% in run place-2, at ``STREAMS`` = 17. The synthesized cells take 15% more area than the estimate, so the outline is slightly larger than planned. At ``STREAMS`` = 32 the die was 178.20 x 267.30 µm (run ci-1). The outline of 169.56 x 254.34 µm was fixed at the RTL freeze of commit 0758ba5 (run freeze). The mended RTL's two age matrices add 441 µm² of synthesized area; at 53% they would take the width one 1.08 µm step wider (171.72 x 257.58 µm in run release-10), so the width is held at 169.56 µm and that netlist starts at 54.3% (runs die-cap-1 and release-11).

Regions
~~~~~~~

Coordinates are in µm from the south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (x, y)
     - Size
     - Contents
   * - PLL keep-out
     - 0 to 30, 0 to 30
     - 30 x 30
     - nothing. Placement and routing blockage on every layer, supply straps included.
   * - West strip
     - 0 to 30, 30 to 225
     - 30 x 195
     - USB pins, the four USB FIFO macros stacked and facing east (124 µm of height with 4 µm gaps), USB-side logic and the flop FIFOs
   * - Staging array
     - 30 to 138, 45 to 225
     - 108 x 180
     - four columns of four 256x64 macros, two column channels of 15 µm with the bank registers and multiplexers, and a 7.1 µm spine between the column pairs
   * - South band
     - 30 to 138, 0 to 45
     - 108 x 45
     - pipe unit, scheduler beside the ``clk_core`` entry, resequencer, command store (42.0 µm tall) and status store
   * - East strip
     - 138 to 163, 0 to 225
     - 25 x 225
     - emulator pins, the two emulator FIFO macros facing west, training and framing logic
   * - North band
     - 0 to 163, 225 to 245
     - 163 x 20
     - APB registers, APB and scan pins

The height is set by a staging column. Four macros of 42.0 µm with 4 µm between their halos need 4 x 42.0 + 3 x 4 = 180 µm, and with the 45 µm south band and the 20 µm north band this gives 245 µm. The array width is 4 x 16.72 = 66.9 µm of macros, two channels of 15 µm, a spine of 7.1 µm and a 2 µm halo on each outer side, 108 µm in all. A bank pair is the two macros that face each other across a channel at one height, so each channel holds four bank pairs. The outer columns are mirrored (MY) to face their pins into the channel. Macros use R0, MX, MY or R180 only.

No unit has a region or guide at placement. Run route-21 kept the north band above the staging array to the APB registers in an exclusive region: the latest core register came 8 ps earlier, but the APB tree, gathered beside its pin, took a delay buffer more at its root and came at 363.2 ps, over the insertion limit, and skew at the fast corner rose by 5 ps, so the region was not kept. Outside the macros, 25,331 µm² of the core is left for 7,000 µm² of standard cells. The crossbar's horizontal buses run over the macros on M6, and the column channels carry the vertical traffic. Signals use M1 to M7.

Pins
~~~~

Pin counts are taken from the port list in Interface, Ports. Pins on the west and east edges are on M4 (48 nm track pitch), and those on the north and south edges on M5 (48 nm).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length used (µm)
     - Pitch per pin
   * - west
     - four USB pipes (151 each), prime channel (24), ``clk_usb``, ``rst_usb_n``
     - 630
     - 195 (west strip)
     - 0.31 µm, 6.4 tracks
   * - east
     - ``emu_rx_`` (65), ``emu_tx_`` (65), two clocks, two resets
     - 134
     - 225
     - 1.68 µm, 35 tracks
   * - north
     - APB (82), ``scan_`` (33), ``clk_apb``, ``rst_apb_n``
     - 117
     - 163
     - 1.39 µm, 29 tracks
   * - south
     - ``clk_core``, ``rst_core_n``
     - 2
     - beside the keep-out
     -
   * - total
     -
     - 883
     -
     -

Staging buffer
--------------

A 1 KB packet is 64 words of 128 bits, and a USB staging port moves one word a cycle. A packet therefore enters or leaves staging in 64 core cycles (71.1 ns), while the same packet takes 64 cycles of ``clk_usb`` (204.8 ns) on the pipe. A USB port starts a packet only when its descriptor FIFO shows the whole packet in the data-out FIFO, or room for it in the data-in FIFO.

Bank rotation
~~~~~~~~~~~~~

Word ``w`` (0 to 63) of slot ``s`` lies in bank pair ``(w + s) mod 8`` at row ``8s + w/8``. A slot therefore occupies rows ``8s`` to ``8s + 7`` in every bank pair, and the 32 slots fill the 256 rows.

A USB port that starts a packet in cycle ``t0`` claims the rotation phase ``(s - t0) mod 8``. In every cycle ``t`` of the packet it owns bank pair ``(t + phase) mod 8``, which holds word ``t - t0``. For example, a data-in read of slot 5 starting at ``t0 = 4`` claims phase 1 and finds word 0 in pair 5 at ``t = 4`` and word 63 in pair 4 at ``t = 67``. If the phase is held by the other USB port, the port retries in the next cycle and then needs phase ``(s - t0 - 1) mod 8``. Each retry asks for a different phase while the held phases stay fixed, so a port waits at most one cycle for each phase held by another port. Only the two USB ports hold phases, and a USB port waits at most one cycle. When both claim one phase in the same cycle, data-in takes it.

Two USB ports hold different phases and so own different bank pairs in every cycle. An emulator port moves one word at a time into a bank pair that no streaming port owns in that cycle. The two streaming pairs move on by one each cycle, so an emulator word waits at most two cycles for them. The receive and transmit ports can want the same single-port pair in one cycle, in which case the receive port goes first and the transmit port retries in the next cycle. No access therefore waits more than three cycles, and no two ports ever meet on a bank. The bank selects are registered one cycle ahead from the ports' phases and the emulator requests.

Staged read
~~~~~~~~~~~

The host's data-in turnaround allows a staged read at most 6 core cycles from bank request to crossing FIFO, uncontended. The read uses five.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 1
     - port request register
     - west strip
   * - 2
     - bank input register
     - column channel
   * - 3
     - SRAM access (clock-to-output 218 ps, 240 ps with the 10% derate)
     - macro
   * - 4
     - bank read register
     - column channel
   * - 5
     - port read register, written into the crossing FIFO at the next edge
     - west strip

The sixth cycle is kept for a repeater stage if placement needs one. The 8:1 read selection is distributed along each port's read bus. Each channel selects one of its four bank pairs onto the bus, and the bus takes one channel or the other as it passes the second channel. A contended read adds the phase wait above.

Stream scheduler
----------------

The stream count is the parameter ``STREAMS`` (16 to 32, planned 32). It moves the block's size more than any other parameter, by 950 to 1,450 logic cells a stream. It is set to 17 in the package ``uasp_config``, which the RTL, the testbench and the reference model share, because 17 streams come nearest the planned 50,000 logic cells (49,639 in run streams-1, against 51,092 at 18 and 64,905 at 32). Grants follow Interface, Slots and credit.

Credit loop
~~~~~~~~~~~

The pick and its credit update must close in one core cycle. A two-cycle loop would pick in the second cycle on a free count that does not yet include the first grant, and grant the same free slots twice. The loop consists of these gates:

#. the registered eligibility vector (32 bits),
#. a one-hot round-robin pick,
#. selection of the picked stream's held count and need,
#. the grant ``min(16 - held, free, need)``, where ``free`` is the free count for the head write, the free count less the head write's reserve ``16 - held(head)`` for a read, and the free count less the reserve and one slot for a later write, floored at 0,
#. the update of the free count and of the picked stream's entry.

This is about 28 gate levels at the slow corner. Of the 1,111 ps period, 33 ps of setup uncertainty and about 85 ps of flop overhead (clock-to-output about 70 ps and setup about 15 ps for an LVT flop at the slow corner) leave about 990 ps, or 35 ps a level.

The eligibility register is loaded from this cycle's state with this cycle's pick masked out, and only while the free count after this cycle's grant is nonzero. A stream is therefore never picked on an entry that its own previous grant has made stale, and the free count that every grant uses is the live register. A grant that still comes out as 0 (a stream whose headroom lies wholly inside the reserve) is dropped rather than sent. The reserve keeps 16 slots available to the head write, held or free, so the head write can always reach its cap and the write order cannot deadlock. The read reserve keeps one slot beyond it out of the later writes' reach. Their slots are freed only once the device serves the head write, while the reads' slots are freed by the device's RDATA and the host, so a read can always be granted and a device that serves a read before the head write cannot deadlock the loop. Both free counts are formed from registers off the loop, and the picked stream's write flag selects among three of them. The free count runs from 0 to 32 and needs 6 bits, since 5 bits would read a full pool as empty.

The loop is built with LVT cells first and SLVT where LVT does not close. SLVT stays at or under 25% of all cells, about 12,500 at the estimated 50,000. The registers that feed the pick are clocked early (see Clock trees), which gives the loop time that their own short input paths do not need.

The loop group is every register that the grant reaches in the next cycle and that leads back to the pick, through the entries, the release pass and the pool. The schedule table times it as the group ``credit_loop`` in six parts. Counts are for 17 streams.

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Count
     - Role in the loop
   * - pick
     - ``u_loop``: ``eligible``, ``above``, ``head``, ``write``, ``held``, ``headroom_need``, ``free``, ``free_above``, ``free_later``
     - 256
     - state that the pick and the grant read
   * - grant
     - ``u_loop``: ``grant``, ``grant_valid``, ``grant_count``
     - 23
     - the pick and its amount
   * - entries
     - each ``u_entry``: ``need``, ``need_high``, ``pending``, ``outstanding``, ``in_order``, ``ready_state``, ``release_due``
     - 459
     - counters that take the grant, and give ``need_limit`` and the release pass their values
   * - release pass
     - ``u_release_arbiter.choice``, ``bulk_q``, ``bulk_hit_q``
     - 39
     - the release choice, whose request leaves out the granted stream
   * - release counts
     - ``release_q``, ``early_total_q``, ``late_count_q``
     - 93
     - released counts that return to ``held`` and ``free``
   * - pool
     - ``u_pool``: ``busy``, ``filled``, ``staged``, ``staged_any``
     - 166
     - slot flags and staged counts, which the release pass flushes

The entries' clock gates take ``grant_valid`` in their enable, so the stage into the gates belongs to the loop as well.

Clock trees
-----------

Core tree
~~~~~~~~~

The core tree starts at the ``clk_core`` entry on the south edge and runs as a trunk on the upper layers, with non-default width and spacing, to the array's centre and up the spine between the column pairs, with taps into each channel. Insertion delay is at most 350 ps in every domain at every corner, and skew at most 80 ps outside the scheduled sinks. The USB, emulator and APB trees are local to their strips. The receive tree is kept short because its inputs are timed at the pin with a minimum input delay of 0, so each picosecond of its insertion delay must be matched by delay on all 65 inputs.

.. list-table::
   :header-rows: 1

   * - Latency budget, slow corner
     - ps
   * - trunk
     - 130
   * - tree below the trunk
     - 120
   * - core mean, at most
     - 250
   * - room for late offsets
     - 60
   * - latest scheduled sink
     - 310
   * - schedule tolerance per sink
     - 15
   * - margin to the 350 ps limit
     - 25

Early sinks are made early by the tree's structure and late sinks by delay on their leaf nets, never the other way round, because added delay raises the whole domain and a balanced tree already arrives at about 250 ps.

Skew schedule
~~~~~~~~~~~~~

All offsets lie within +/-100 ps of the core mean. Three groups are scheduled.

.. list-table::
   :header-rows: 1

   * - Group
     - Offset
     - Made by
     - Pays for
   * - SRAM and core-side register-file clock pins
     - 50 to 60 ps early
     - short branches off the trunk
     - the 50 ps macro hold on 1,757 inputs without hold cells, and the same time added to the SRAM read stage
   * - crossbar registers that take data from the east bank pairs
     - late, at most +60 ps
     - delay on the leaf nets
     - the long bank-to-port stage, taken from the short stage after it
   * - registers that feed the credit loop
     - early, at most 100 ps
     - taps off the trunk beside the entry, where the scheduler sits
     - the credit loop

Each offset is derived from placed timing. The schedule is a table of sink, offset and the path that pays for it, delivered with the block, and the routed tree must match it within 15 ps per sink. The early SRAM clock costs the same time on the write path from the bank input register, which lies beside the macro pins in the channel and has the time to spare.

The tree as built
~~~~~~~~~~~~~~~~~

The tree builder of the flow builds the register trees with SLVT ``BUFx12`` and ``BUFx16f`` buffers, in clusters of 24 sinks within 40 µm, after the clock gates have been set to ``ICGx4`` in SLVT so that each gated branch stays shallow. In LVT the core's median register came 337 ps after the port at the slow corner (run route-8). The clock port drives a ``BUFx24`` of its own beside the pin, so that the port's driving cell sees one short net.

The builder halves the registers down to its fifth level without regard to where they lie, and in run route-8 it left the north band without a branch, so that 11 leaf buffers there hung on a driver up to 147 µm away. Each leaf buffer of the core's register tree is therefore hung on the nearest fifth-level driver with room for at most 12, and each driver moves to the middle of its leaves, over eight rounds (``flow/clock_embed.tcl``). Moving every level in the same way made the tree 30 ps later and was not kept (run tree-exp).

The builder's levels above these 32 leaf drivers are then replaced by a tree of its own (``flow/clock_top.tcl``). The drivers are split by the median across the longer side of their box, two ways at the root and four ways at each level below, so that every driver lies three buffers (``BUFx24``) below the root, and each buffer stands at the centre of its children's box, or just off a macro's nearest edge where that centre falls on one. The root is set at the centre of the whole, (86.8, 127.8) µm in run route-20, which falls in the spine between the column pairs. The spine leaves no site once the macros' halos are counted, so legalization moved the root 21 µm west into the channel, to (65.3, 127.7) µm. Runs route-11 to route-16 had kept the builder's levels and bridged the long wires into moved drivers with repeaters and branch buffers. On sign-off's parasitics of run route-16 those repeated branches into the north band took up to 96 ps on one wire, and the builder's second and third levels stood up to 70 µm off the line to their sinks. A root that split four ways drove four wires of about 100 µm, twice the delay of the stages below it (run tree-exp-2). With the new trunk but the builder's upper levels (run route-19) the latest register came 19 ps earlier than with this tree (326.6 against 345.8 ps at the slow corner before the ECO), but the skew at the fast corner was 60.1 ps against 45.4 ps.

The trunk runs from the port buffer north and then east to the root, in stages of at most 90 µm of ``BUFx24``. The tree builder's wire buffers on the port net are removed, the buffer that feeds the register root is the last stage, and the gate tree's root hangs on the trunk net whose driver is nearest. With the root 182 µm (Manhattan) from the port, the trunk has two stages, and each costs 50 to 60 ps at the slow corner on placement parasitics however the path is cut, because a ``BUFx24`` stage takes 25 to 30 ps before its wire. In run route-20 the trunk took 127.4 ps at the slow corner and 95.4 ps at the fast one on sign-off's parasitics of the detailed route, against the budget of 130 ps, where route-13's took 165.2 ps.

Up to release 1.3 the clock gates hung on a tree of their own, which the tree builder does not balance against the register tree: in run route-11 the gated branches of the scheduler entries and the USB FIFOs came 262 to 305 ps against a mean of 315.5 ps, and the tree builder then built two or three levels below each gate over the entry's 58 registers, spread over 40 µm and more of the south band (run tree-exp-4). Since run release-5 each of the 29 gates of ``clk_core`` is cloned before the tree is built, once for each cluster of at most 24 of its registers within 30 µm, split by the median across the longer side of their box (148 gates); each clone has its gate's clock, enable and test-enable nets, stands at its cluster's centre and drives the cluster directly, and is set to ``ICGx5`` in SLVT, whose clock pin loads a leaf driver as a ``BUFx16f`` does (``clone_clock_gates`` and ``flatten_gated_branches`` in ``flow/clock_leaves.tcl``). The gates then join the leaf buffers as loads of the leaf drivers, so that a gated register lies eight cells below the port as an ungated one does. The leaf drivers are taken in the order of their instance names: sorted as the text of their database handles, which spells memory addresses, they came in another order in each session, and two tree stages run outside ``make`` on a byte-equal placed database gave other trees (run tree-exp-5). The leaf drivers are planned with three loads to spare under their capacity of 12, 49 drivers in all, and a leaf whose nearest drivers are full goes over the nearest one's capacity rather than to a driver more than 30 µm further away: planned at the full capacity, the assignment sent the last leaves to any driver with room, and one driver took leaves 128 µm apart, whose far leaf buffer's stage took 99 ps (run tree-exp-5). Each gate whose registers still arrive more than 13 ps, about half a delay step, before the mean takes a delay buffer ahead of its clock pin, in the same loop and on the same global-route parasitics as the macro taps below; on release-5's tree that loop found 4 gates early at its first step and none after.

The core nets above the leaf level carry a non-default rule of twice the spacing on M4 to M7. Their width stays at the minimum, because a double width broke the kit's rect-only rule at the vias on M4 and M5 (run route-1) and its rule against even multiples of the minimum width on M6 (run route-2). The macro clock pins are taken off the tree while it is built and joined to it afterwards by the schedule table ``flow/skew_schedule.csv`` (group, clock, sinks, offset, path that pays). The pins with an early offset hang on a branch of their own: a ``BUFx24`` beside the last trunk stage, on the trunk net that drives it, drives a ``BUFx16f`` for each group of four pins, and that drives a ``BUFx8`` tap beside each pin. A pin with no offset gets a tap on the net that feeds the driver of its nearest leaf buffer, a level above the registers, so that it comes early and the delay loop below brings it to its offset. Tapped beside the leaf buffer, as up to run route-16, the strip-side pins came 15 to 19 ps late on sign-off's parasitics, which the ECO cannot mend. While a pin arrives early, a delay buffer is added ahead of its tap, a step at a time, judged on global-route parasitics with an incremental global route after each step. Placement parasitics had read these taps within 15 ps of their offsets where global routing read them from 65 ps early to 91 ps late (run tree-exp). From the tree stage to sign-off's extraction of the routed block the core-side pins moved 7 to 39 ps later against the register mean, 15.4 ps at the median (run route-11), so the tree stage aims 10 ps earlier than the schedule, and the pins err late. The ECO then times every macro clock pin on sign-off's parasitics of the routed block and takes out one delay buffer ahead of a late pin's tap for each 24 ps of lateness over half a step (a step measured 23.7 ps at the median in run route-13). It only takes delay out: an earlier macro clock gives its inputs more hold, and its read registers had at least 96 ps of hold at the fast corner in run route-13, where delay put in would spend hold on inputs whose hold the ECO has already listed. The offsets are made and judged at the slow corner. In run route-20 every macro pin lay within 15 ps of its offset there, but at the fast corner the core-side pins without a delay buffer came 21 to 24 ps later against the mean and those with one 11 to 14 ps later, while the four with three (bank pair 0 and the USB ingress read clocks) kept their offset at -51 to -52 ps (run schedule-corners-1). Sign-off extracts one set of parasitics for both corners, so the early branch's long net keeps its delay at the fast corner while the register tree's cells lose a quarter of theirs, and an LVT ``BUFx2`` loses nearly half of its own and gives the lead back. Meeting both corners needs a branch whose delay is carried by cells rather than wire. At the tree stage, repeaters every 50 µm on the branch's long legs brought the far pins 10 to 20 ps earlier at the fast corner and kept their slow-corner offsets, but the gate delay loop then moved the earliest or the latest core register by up to 18 ps, so no such tree was routed (run tree-exp-3). Since run release-5 the flow routes legs of at most 80 µm with ``BUFx24`` repeaters, one or two on each far leg: ``BUFx16f`` every 50 µm had left the far groups 30 to 39 ps short of their early offset at the tree stage (run tree-exp-5). On release-5's routed block that is still not enough. At the slow corner 8 of the 24 core-side pins come 18.4 to 35.6 ps late of their offset (bank pairs 3 low, 5, 6 low and 7, and both emulator FIFOs' core-side clocks), and none of them has a delay buffer that the ECO could take out; at the fast corner 10 come 16.1 to 41.6 ps late, and the USB ingress high write clock 22.3 ps early of its zero offset (``scripts/clock_report.tcl``). From the tree stage to sign-off's extraction of the routed block these eight pins moved 25.2 to 31.0 ps later against the register mean, two and a half to three times the schedule's bias of 10 ps, and four of them (bank pairs 3 low, 6 low and 7) were already 2.2 to 9.4 ps late of the offset at the tree stage, where the delay loop can only add delay. Traced cell by cell on release-5's databases (run sched-branch), the branch's own arrivals at the tree stage agree with sign-off's within 3 ps; what moves is the register mean, 27.1 ps earlier on sign-off's extraction than on global-route parasitics (314.7 against 287.6 ps). The far path spends 235 ps over about 230 µm in five stages of 37 to 54 ps each, so a far pin needs about 35 ps more lead than the branch gives, and a larger bias alone cannot help it. Three other starts for the branch, tried at the tree stage, each left the far pins later: fed from the port net (5 ps later), a second start beside the register root (up to 60 ps later, its one buffer driving three long wires) and a start buffer for each group (10 to 14 ps later), so the branch stays as it is.

Since run release-7 the ECO mends the far pins on sign-off's own extraction of the detailed route (``flow/eco_schedule.tcl``, in the first round only). After ``trim_late_macros`` has taken delay buffers out, each macro pin that is still outside 15 ps is judged at both corners: a pin with a delay buffer ahead of its tap loses one where the buffer's own delay brings it within 15 ps at more corners, and a pin with none keeps its tap, which takes its clock from the net ahead of the buffer that fed it, for a far pin the branch's last leg ahead of its group buffer; a group buffer left with no load is taken out. The gain of that level is the delay from the leg to the tap less 3 ps (2 ps at the fast corner) and 0.1 ps for each µm between the group buffer and the tap, and the edits are decided on the nets as extracted and made once all are judged. Taking the tap out instead left the pin at the end of the group buffer's wire, with up to 140.5 ps of clock-pin slew at the typical corner (run sched-eco-1). Moved so in a later round, a tap 98 µm from the leg that it left loaded the leg ahead of three other taps and left 117 of their macro inputs 7.8 ps short of hold, so later rounds move no clock pin. The crossbar's leaves whose registers come early take an LVT ``BUFx2`` ahead of the leaf driver's clock input, kept only where its delay, timed once it is in, leaves fewer registers outside 15 ps. The credit loop's late entry gates are not moved: hung a level higher, four of them came up to 19.8 ps early and the loop's misses at the slow corner rose from 60 to 122 (run sched-eco-1).

Since run release-8 the same step also sizes a far pin's tap: each tap (``BUFx8``) is timed at ``BUFx12f`` and ``BUFx16f`` once swapped, with the nets keeping their parasitics, alone and with the move a level higher, and the choice must leave fewer misses at the two corners, or as many with the worst error 2 ps smaller, and take no corner that was within 15 ps outside it. The pins that ``trim_late_macros`` took delay buffers from, which it judges at the slow corner alone, are judged again at both corners on their arrivals less those buffers' delay and may take a larger tap; bank pair 2 high, at -44.6 / -38.6 ps in release-7, came to -49.6 / -41.4 ps. A pin behind delay buffers that is early at a corner may take one SLVT buffer more ahead of its tap, the cell of four whose own timed delay leaves it within 15 ps at both corners: the USB ingress high write clock, behind six LVT delay buffers, read -0.6 ps at the slow corner and -21.9 ps at the fast one, and reads +14.0 and -12.9 ps with an SLVT ``BUFx3``. In release-7's step the search did not run again after a swapped master, so every size read +0.0 ps and none was kept. On release-8's final database no macro pin misses at the slow corner and 6 do at the fast one. The far path's offset is made of SLVT cells, which lose about 36% of their delay from the slow corner to the fast one, while its 76 ps of wire keep theirs, as the register mean's path does: the offset therefore shrinks with the cells (bank pair 7 high, -38.1 ps at the slow corner and -24.3 ps at the fast one in release-7), and an SLVT path meets -55 +/- 15 ps at both corners only between about -70 and -62.5 ps at the slow corner, unless wire comes out of it. A larger tap gained bank pair 7 7.0 ps at the slow corner and 0.3 ps at the fast one. Sizing the late entry gates (``ICGx5`` to ``ICGx6p67DC``) and giving late leaf drivers a buffer of their own beside their feeder were tried and taken out (run sched-eco-2): the round's route took the feeders' nets again, one of them with 17 µm on M2 and 17 µm on M3, its far gates came 11 to 17 ps later, and the larger gates took 10 ps of setup at their enables. The level-5 net of entries 9 to 11 carries the gate clone that the ECO's clock-slew step adds in round 1, so it is routed again in every release; in release-8 it came back with 11.4 µm on M6 against 24.3 µm in release-7, so the credit loop's latest register came at +28.0 ps against +25.1 ps and 71 of its registers lie outside 15 ps at the slow corner against 61. Run release-8's core registers arrive from 260.3 to 336.5 ps at the slow corner (mean 284.9 ps, skew 76.2 ps) and from 188.3 to 240.2 ps at the fast corner (skew 51.8 ps), 13.5 ps under the insertion limit and 3.8 ps under the skew limit at the slow corner. Run release-9, the same with the far sinks of gated leaves on gate clones, arrives from 260.4 to 313.0 ps at the slow corner (mean 284.9 ps, skew 52.7 ps) and from 188.4 to 230.8 ps at the fast corner (skew 42.4 ps), 37.0 ps under the insertion limit and 27.3 ps under the skew limit.

After the ECO, the schedule trim (``make trim``, ``flow/trim_edits.tcl``) makes named clock edits on the routed block and routes the nets that they touch again, with the tree's layers and without the trunk rule, which sent such nets down to M3 among the routed block's wires (run trim-2). It takes the tree stage's dummy loads off level-5 nets whose crossbar or credit-loop registers come late, moves two crossbar leaves to an earlier level-5 buffer and the crossbar's four latest registers to an earlier leaf, delays the emulator receive FIFO's read-clock tap and clones a late entry gate for its far registers; later rounds mend hold and signal slew. It leaves the tree's upper nets, the register root and the macro legs as the ECO routed them: each edit on those nets came back slower from its route (runs trim-1 to trim-7). On run release-14's final database 1 macro pin misses at the slow corner and 4 at the fast one, no crossbar register and 70 and 0 credit-loop registers lie outside 15 ps, and the core registers arrive from 266.7 to 322.1 ps at the slow corner (skew 55.4 ps).

On release-8's final database bank pair 7 high's clock spends 82.5 ps in wire at the slow corner and 84.0 ps at the fast one, and 151.8 and 96.1 ps in its five cells (runs/branch-wire-1.rst). Its route already runs the Manhattan distance from the port, about 305 µm, so only a lower resistance can take delay out of the wire. Routed again on release-8's last ECO round with the clock layers set to M6-M7, the branch's 12 nets came back on the same layers, because the incremental global route keeps the layers of the nets that it routes again. At the width table's 0.16 µm on M6 and M7 they took detours onto M3, and the far pins came 15 to 20 ps later at both corners (run branch-wire-1). Neither variant is in the flow. A tap from the register tree beside the far banks would come later still, since that tree's nets there arrive at 216.2 ps against 172.6 ps on the branch's last leg.

The tree stage of run release-4 was route-23's byte for byte, yet on sign-off's parasitics of the routed block its latest register came at 362.3 ps against 345.7 ps, and its skew at 82.4 ps against 61.6 ps (slow corner), behind scheduler entry 0's gated root, a net at the minimum rule among the signals whose path changes by tens of micrometres from one route to the next (runs route-24 and supply-1). With the gates at the leaf level there is no gated root left. Run release-5's core registers, on sign-off's parasitics of the routed block, arrive from 261.4 to 336.5 ps at the slow corner (mean 287.6 ps, skew 75.1 ps) and from 190.7 to 240.3 ps at the fast corner (skew 49.7 ps), and the trunk takes 117.6 and 86.2 ps (``scripts/clock_report.tcl``). That leaves 13.5 ps under the 350 ps limit at the slow corner, short of the 20 ps aimed at, and 4.9 ps under the skew limit. At the tree stage the same tree was estimated at 338.1 ps latest and 54.3 ps of spread (run tree-exp-5). Run release-6, whose tree differs from release-5's only in the order in which the leaf drivers are taken, arrives from 261.0 to 331.4 ps at the slow corner (mean 284.6 ps, skew 70.4 ps) and from 190.1 to 235.7 ps at the fast corner (skew 45.7 ps), with a trunk of 115.9 and 84.7 ps: 18.6 ps under the limit, which comes from another draw of the same method rather than from a change aimed at the depth. Run release-7, the same tree with the ECO's schedule step, arrives from 260.4 to 332.7 ps at the slow corner (mean 285.0 ps, skew 72.3 ps) and from 188.4 to 236.8 ps at the fast corner (skew 48.4 ps), 17.3 ps under the limit.

The table holds the macro groups only. The crossbar offset, derived from the routed block's timing rather than placed timing, comes out at zero. On sign-off's parasitics of run route-20 at the slow corner the stage into the read ports' data registers had 354.7 ps of setup slack (544.5 ps from the east bank pairs) and the stage after it 646.9 ps (``scripts/schedule_table.tcl``). In run route-11 these were 324.0 and 513.8 ps. No path there needs time from its neighbours, so the crossbar has no row, its registers stay on the register tree and count in its skew, and the late leaf offsets are not built.

The credit loop is timed part by part, across each part's edge, since a path within a part does not move with the part's offset. On route-23's database the paths out of the grant had 25.1 ps of setup slack at the slow corner (``u_loop.grant[4]`` to ``u_pool.busy[29]``) and the paths into it 211.3 ps, so the loop's short stage is the release pass that the grant starts, not the pick. The stage after the pool had 196.6 ps, and hold into the pool 46.1 ps at the fast corner, so the pool can take a late offset of about 20 ps. That offset is not yet in the schedule, and the taps beside the entry are not built. Every other part has at least 31.7 ps of setup slack on both sides and keeps an offset of zero (run credit-loop-1). The worst setup path of route-20 ran between the same two registers, with 26.2 ps.

The schedule table lists the register groups with their measured arrivals and judges them like the macro groups. Since run release-7 the ECO delays the crossbar leaves whose registers of the group come early (above), and in that run all 256 lie within 15 ps of the mean at both corners (72 and 16 outside in release-6). The crossbar's 256 registers lie within 15 ps of the mean at both corners. At the slow corner 178 of the credit loop's 1,013 registers come 15.1 to 19.4 ps before the mean, because the scheduler sits beside the clock entry, and 177 entry registers on the gated branches come 15.3 to 42.1 ps after it. At the fast corner 34 entry registers come 15.1 to 27.9 ps after it (run credit-loop-1).

On release-8's final database the credit loop's latest registers lie behind gate clones at the far ends of two level-5 nets in the south band (``clknet_5_3_0_clk_core_regs`` and ``clknet_5_10_0_clk_core_regs``, 97 and 86 µm with 15 and 13 loads), and the wire from the driver to those clones takes 14 to 22 ps at the slow corner. A clone's own stage also takes longer than a leaf buffer's, 32.2 against 25.8 ps at the mean of the 158 clones and 291 leaf buffers. Both nets are routed again in every ECO, so a fix belongs in the tree stage, where these drivers could be given fewer loads or set nearer their far clones.

After the tree, a leaf net that reaches more than 30 µm from its driver gets a buffer set at the centroid of its far sinks (``flow/clock_leaves.tcl``), since one scheduler entry's gated leaf ran 58 µm and left 90 ps of clock-pin slew at the typical corner (run route-3). The new buffer is driven from the net that feeds the leaf buffer, so that the far sinks keep their depth, and the tree builder's dummy loads (inverters with an open output) are not counted as branches. The interface roots are then delayed as Timing constraints describes (``flow/root_delay.tcl``). Run route-9 tried a different rework of the tree stage (a second driver for branch nets whose loads lie beyond 40 µm, tap buffers halfway between tap and macro pin, BUFx8 delay stages in front of macro pins): on sign-off's parasitics clk_core came out at 440.4 ps with 136.2 ps of skew at the slow corner, against 418.6 and 113.9 ps in run route-8, and the change was taken back.

The tree's nets above the leaves are routed on M4 to M7 and its leaf nets, like signal nets, on M2 to M7, most of their length on M2 and M3. The flow's own extraction with the platform's rules reads the routed tree far faster than sign-off's: on run route-3 it put the core's latest sink at 245.5 ps at the slow corner, where sign-off's slow-corner parasitics give 407 ps and a mean of 335 ps. Placement parasitics with the clock estimated on M5 agree with sign-off (mean 341.9 ps). The project's clock report and the hand-off views therefore read sign-off's parasitics.

The routed block is mended by a scripted ECO before fill (``make eco``, ``flow/eco.tcl``). Sign-off's slack and electrical checks are run on the routed database for its parasitics and its slew report. One session a mode and corner lists the hold endpoints under 8 ps on those parasitics (5 ps left one scan path 0.013 ps short in run route-11) (``flow/eco_hold.tcl``), since with two corners in one session the fast corner reads the wrong delays. The hold lists also carry the data pins of the registers that the ECO's leaf split will clock later, with 15 ps taken off their slack. One session then splits clock leaves that reach beyond 35 µm (``flow/eco_leaves.tcl``, with the tree stage's code but the new buffer below the leaf buffer, so that only the leaf net is routed again; 45 µm in run route-6 left one leaf over the clock-pin slew limit). A gated leaf's sinks beyond that reach take a clone of their gate instead, set at their centroid, with the gate's registers that lie nearer to it than to the gate: below a scheduler gate the split buffer clocked entry 2's four far registers 41.5 ps after the gate's others and 23.4 ps after every other core register (336.5 ps at the slow corner in run release-8), and on clones they come at 286.2 to 286.7 ps (run release-9). The session then gives each register whose clock pin has more than 55 ps of slew at the typical corner in sign-off's timing table, and that hangs on a clock gate, a gate of its own beside it with the gate's clock, enable and test-enable nets (the gate's other registers that lie nearer to it than to the old gate go along; a register behind a buffer goes to the slew step below instead). In run release-5 the clone of one scheduler gate drove two registers 46 µm apart, and its route to the far one ran 105 µm, 71 µm of it on M5, so that pin had 68.0 ps; each register more than 25 µm from its gate moved so, 59 in all, came up to 61 ps late on the leaf drivers' longer nets (run eco-gates-1), so only the pins over 55 ps move. The session then sets a buffer beside each group of input pins that sign-off found over the slew limit (a driver's own output, once moved behind such a buffer, left two drivers on one net in run route-10), which also takes the net's other loads that lie nearer those pins than the driver, and sizes a BUFx2 to BUFx5 driver of theirs up to BUFx6f (with the buffer beside the two pins alone, its own input stayed at 321.6 ps in run route-7, on a net from a BUFx5 that still ran 51 µm to a third load beside them), repairs setup with a 25 ps margin, and puts delay buffers in front of the listed hold endpoints. It legalizes, takes the wires off every net of a changed cell and of the cells that abut it in its row, and routes those nets again. The flow's repair_design is not used there: it finds no parasitics of its own on the read ones and falls back to wire-load models (run route-5). Markers that the router leaves get a temporary routing obstruction over their box, grown by 0.2 µm, on their layer and the layers next to it; the nets named in them lose their wires and are routed again, and the obstructions are removed, for up to two rounds (``flow/eco_markers.tcl``). Runs route-6 and route-7 had left one M3 spacing marker beside a staging macro's lower edge, and routing that net again alone put the same via 0.1 µm further east; one round with the obstruction on route-7's database left none. Should the router find a pin without an access point (DRT-1231), the nets of that cell and of its row neighbours lose their wires and the route runs again, up to three times, before every signal wire is taken off and the block is routed again from the guides, which took 68 minutes on four threads in a trial on run route-3's database. In run route-6 the stage changed 97 cells and routed 376 nets again in 1,080 s. After the repair of setup, x1 drivers on setup paths within 50 ps whose output slew exceeds 150 ps are set to x2 of the same threshold voltage. repair_timing stops once the worst path meets its margin, and the slew limit less its margin is 256 ps, so route-23's worst path kept an ``INVx1`` driving 15.9 fF at 253 ps (run credit-loop-1). The ECO runs in rounds (``flow/eco_rounds.sh``). After each round sign-off extracts and times the result, and another round starts from it, with its fill removed, until every setup and hold slack holds 3 ps in both modes at every corner, no register clock pin has more than 55 ps of slew at the typical corner in sign-off's timing tables of both modes (sign-off's limit is 60 ps), and the round's route left no router marker, for at most three rounds. The last two conditions came with run release-6: release-5's one clock pin over the limit was there before the ECO and its one round did not look at it, and in build vb the first round's route, stopped once by DRT-1231 and run again, left 157 markers (shorts and spacing on M2 to M4 beside the staging macros) that the two marker rounds did not clear. One round had left a hold miss of 2.2 ps at the fast corner in a build on another machine. On route-23's detailed route one round with the sizing gave +28.5 ps of setup and +6.8 ps of hold (run rebuild-1).

Macro hold inputs
~~~~~~~~~~~~~~~~~

The macros have 2,183 inputs that check hold against their clock.

.. list-table::
   :header-rows: 1

   * - Macros
     - Inputs each
     - Core tree
     - USB and emulator trees
   * - 17 x 256x64 (address 8, ``ce_in``, ``we_in``, data 64)
     - 74
     - 1,258
     -
   * - 1 x 128x64 (address 7, ``ce_in``, ``we_in``, data 64)
     - 73
     - 73
     -
   * - 3 x 64x64 written on core (data-in pair, transmit FIFO)
     - 135 write
     - 405
     -
   * - 3 x 64x64 read on core (data-out pair, receive FIFO)
     - 7 read
     - 21
     -
   * - 3 x 64x64 written on usb or emu_rx
     - 135 write
     -
     - 405
   * - 3 x 64x64 read on usb or emu_tx
     - 7 read
     -
     - 21
   * - total
     -
     - 1,757
     - 426

A register-file write side has 135 inputs (address 6, ``wen_in``, data 64, mask 64) and a read side 7 (address 6, ``ren_in``). The 1,757 core-tree inputs meet hold through the early clock. The 426 others are on trees that the schedule does not move and need about two hold cells each at the fast corner, about 850 in all. At the size of a ``BUFx2`` (0.073 µm²) these take about 62 µm², against the hold buffer budget of 10% of standard-cell area (700 µm² at the estimate).

Timing constraints
------------------

Constraints are written per mode in ``constraints/func.sdc`` and ``constraints/shift.sdc``. Setup is met at SS, 0.63 V, 100 C, and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty (3%)
     - Hold uncertainty
   * - ``clk_core``
     - 1.111 ns
     - 33.3 ps
     - 8 ps
   * - ``clk_usb``
     - 3.2 ns
     - 96 ps
     - 8 ps
   * - ``clk_emu_rx``, ``clk_emu_tx``, ``clk_apb``
     - 10 ns
     - 300 ps
     - 8 ps
   * - ``clk_scan`` (shift)
     - 10 ns
     - 300 ps
     - 8 ps

Cells and nets carry a 5% early and late derate. The macros, whose views are typical only, carry 10% on their own delays.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Reference
   * - ``usb_*``
     - ``clk_usb``
     - 1,440 ps
     - 1,600 ps
     - mean clock arrival in the block
   * - ``emu_rx_*``
     - ``clk_emu_rx``
     - 3.5 ns
     -
     - clock at the pin
   * - ``emu_tx_*``
     - ``clk_emu_tx``
     -
     - 4.0 ns
     - clock at the pin
   * - ``apb_*``
     - ``clk_apb``
     - 5.0 ns
     - 5.0 ns
     - mean clock arrival in the block

Minimum input and output delays are 0. The emulator ports are timed at the pin because their clock is the link's own and arrives with the data.

Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and have ``set_false_path -hold``. Clock groups are not used. A Gray pointer changes one bit per edge of its own clock. If the skew between its bits at the synchronizer is under one period of the faster clock of the pair, a sample on either side catches at most one change in flight and reads either the old or the new value. The bound used is therefore one period of the faster clock.

.. list-table::
   :header-rows: 1

   * - Pair
     - Bound
   * - ``clk_core`` with any other clock
     - 1,111 ps
   * - ``clk_usb`` with a 100 MHz clock
     - 3,200 ps
   * - two of the 100 MHz clocks
     - 10,000 ps

Each reset port is bounded by one period of its own domain and has no hold check. In ``shift`` the test clock is defined on all five clock ports, ``scan_enable`` is set to 1, ``scan_in`` and ``scan_out`` have 4.0 ns budgets against its mean arrival, and the other ports 5.0 ns.

Two things follow from the one test clock. First, the interface trees are far shorter than the core's (about 80 to 230 ps against a mean of 335 ps at the slow corner in run route-3), so outputs launched from interface registers reach their ports before the test clock's mean arrival, against which the shift-mode budgets count, and missed output hold by up to 109 ps. The clock tree stage therefore puts a chain of buffers between each of ``clk_usb``, ``clk_emu_tx`` and ``clk_apb`` and its tree's root, grown until the domain's mean arrival at the slow corner is within 40 ps of the core's (``flow/root_delay.tcl``). The functional mode loses nothing by it: these ports' budgets count from their own clock's mean arrival (the emulator transmit port's from the pin, with 6 ns to spare), and the crossings are bounded without clock latency. The emulator receive tree stays short, since its inputs are timed at the pin.

Second, a path from one port's tree into the D pin of a scan flop on another port's tree is timed as a same-clock path. Such a path is a crossing of the functional mode. While shifting, ``scan_enable`` holds every scan flop's SE pin at 1, and the SDFH cell's next state is then its SI input: the cell's function, IQN = !((SE & SI) | (!SE & D)), does not depend on D when SE is 1. No chain passes from one port's tree to another's, so no SI path is such a crossing. The kit's Liberty keeps one hold check on D that is not conditioned on SE, which would time these D pins as though they captured, and ``constraints/shift.sdc`` removes the hold checks of exactly these paths: from the registers of the other four trees to the D pins of each tree's scan flops, the registers being found by walking each tree from its port. SI paths, lockup latches and ports keep their checks. Before this exception the flow's shift-mode repair spent 2,120 buffers and still left -154.7 ps on synchronizer first stages (run route-4); with it, 1,241 buffers met every remaining shift-mode hold check at the flow's 10 ps margin on placement parasitics (run route-5).

Scan
----

Flops are swapped to scan flops by script after the floorplan and stitched by location after global placement. There are sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``. Every chain stays within one clock domain, because the trees differ in insertion delay even on one test clock. Chains are shared out among the domains in proportion to their flops, at least one each, and balanced in length within a domain. The counts per domain come from the scan insertion run. Lockup latches are inserted where a chain passes between branches of one tree, since scheduled offsets of up to 100 ps would otherwise risk hold in shift. A chain passes from a synchronizer's first stage straight to its second stage and never ends on a first stage, to keep the first stage's load to the second stage alone. Shift runs at 100 MHz.

Power
-----

Static IR drop is at most 3% per rail, 21 mV on VDD and 21 mV on VSS at the nominal 0.7 V. The grid has M1 and M2 rails, M5 straps over the core and over every macro to reach its M4 supply pins, M6 straps at 5.4 µm over the whole core, and M7 straps of 0.288 µm over the macros only, at a pitch of 8.1 µm within each macro, which are the supply pins (since run release-5; release 1.3 still has the M6 straps as its pins). A top's grid on M8 reaches them through the obstruction that the block's M7 signal wiring needs, with straps of each net no more than 16 µm apart. M7 straps at 10.8 µm over the whole core as the supply pins cost the core tree its insertion delay and skew targets in run route-22; added after the tree in run route-24, so that placement and the tree stayed those of route-23, they still put the core's latest register 12.8 ps later on sign-off's parasitics before the ECO. The nets that lost in route-24 were the clock nets at the minimum rule, the scheduler's gated roots in the south band and the early macro branch's groups in channel 0, which took longer paths once straps over the whole core had taken 6.6% of M7's capacity (run supply-1). Over the macros only the straps take 2.2% of M7's capacity, and the channels, the spine and the bands keep their M7 tracks. An estimate with sign-off's analysis on the placed database, with the supply entering only at those pins, gave 2.04% on VDD and 2.10% on VSS (run supply-1); run release-5 routes them (its drop is in the README). The macro share is estimated as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - 256x64
     - 17
     - 2.0
     - 34.0
   * - 128x64
     - 1
     - 1.5
     - 1.5
   * - 64x64
     - 6
     - 1.2
     - 7.2
   * - macros
     -
     -
     - 42.7
   * - standard cells, from the workload's activity
     -
     -
     - *from the first power run*

The macros alone draw about 61 mA at 0.7 V. Because these figures and the macro timing rest on typical-only views, the IR drop and every timing figure through a macro are estimates.

Protocol model
--------------

The ordering and credit protocol is model-checked in Murphi before the scheduler and resequencer RTL. The models, their sizes, what they leave out and what they found are described in ``doc/model_check.rst``. ``make model`` runs them outside CI.

Verification plan
-----------------

The self-checking testbench is written from this specification and Interface, and checks every port against the reference model. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Covers
   * - ``workload``
     - sustained reads and writes on all streams
     - throughput, ``FIGURE packet_cycles`` (goal at most 64, read from PACKET_CYCLES over APB), activity for power
   * - ``mixed``
     - random traffic, two seeds
     - all units against the model, including emulator ports meeting on one bank pair
   * - ``ordering``
     - ``big_request``, ``three_writes``, ``reversed_packets``, ``short_packets``
     - credit limits, the head write's reserve, descriptors, short packets
   * - ``early_status``
     - ``status_only_write``, ``partial_write``, ``partial_read_busy``, ``primed_drain``, ``sense_after_last_beat``
     - commands ended by the device before their data
   * - ``abort``
     - ``abort_task``, ``abort_crosses_status``, ``usb_reset_reuse``, ``link_down_reuse``
     - ABORT frames, their answers, tag reuse
   * - ``errors``
     - every case of Interface, Commands and Link down
     - Response IUs and ERR bits
   * - ``reset_core``
     - ``each_beat``, ``paused_packet``
     - the core reset in each beat of a data-in and a status transfer, and with the controller pausing a packet
   * - ``reset_each``
     - each reset alone in mid-traffic, ``core_register_access``
     - Interface, Resets, and an access in the first cycle after each reset ends
   * - ``reset_all``
     - all resets at their minimum length, alone and together, from a random start and in each cycle of a crossing transfer
     - reset lengths and the crossing handshake
   * - ``link``
     - ``training``, ``one_sided_reset``, ``framing_error``
     - Interface, Link training
   * - ``registers``
     - reset values, RW1C, unmapped addresses, write and update in one cycle
     - Interface, Registers

.. list-table::
   :header-rows: 1

   * - Other check
     - Covers
   * - staging unit test (``tests/staging``)
     - uncontended read in at most 6 cycles, a 64-word packet in 64 cycles, phase claims and waits, both emulator ports on one bank pair
   * - four-state simulation (Icarus)
     - no control output unknown after reset, with every clock gate closed at the start
   * - scan shift simulation
     - every chain flushed at 100 MHz on the scan-inserted netlist
