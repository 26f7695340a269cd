mutants-1: the survivors of the mutant check
============================================

``signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`` ran on four cores at d0baa4d and again with the testbench change below, which is 2f9e141. The RTL is that of the freeze (0758ba5) in both runs. The first run left five mutants alive::

    note: survivor 0 (all): rtl/emu_tx_port.sv:275: '~available_flag' stuck at 0 in '~tx_up | in_frame | ~available_flag', in the logic of u_emu_tx_port.consume
    note: survivor 21 (all): rtl/staging_bank.sv:25: u_staging_buffer.g_bank[3].u_bank.write stuck at 1
    note: survivor 23 (all): rtl/usb_ingress.sv:99: u_usb_ingress.u_handshake.usb_run stuck at 1 in 'cmd_accept && usb_run', in the logic of u_usb_ingress.cmd_push
    note: survivor 27 (all): rtl/clock_gate.sv:13: u_stream_scheduler.g_entry[0].u_entry.u_gate.test_enable stuck at 1 at pin SE of u_stream_scheduler.g_entry[9].u_entry.u_gate.u_icg
    note: survivor 91 (control): rtl/apb_regs.sv:138: 'request_pending & handshake_idle' inverted as the condition of 'else if (request_pending & handshake_idle) begin', in the logic of u_apb_regs.apb_prdata

Each mutant was also simulated beside the unchanged block, on the same inputs, through all twelve bench runs, and every output was compared on each falling edge of ``clk_usb``, ``clk_emu_tx`` and ``clk_apb``. Only mutant 91 changed an output. This harness was built in the build folder for the analysis and is not part of the project.

Mutant 91
---------

The mutant loads ``apb_prdata`` in every wait cycle of a core-register access instead of only in the cycle that completes it. The completing cycle still carries the right value, because ``response_data`` changes together with ``response_toggle`` and has settled at least two ``clk_apb`` edges before the completing edge. While the access waits, however, ``apb_prdata`` shows the previous core read (0x20 from SLOTS, for example) where the block drives 0. The bench only sampled read data with ``apb_pready`` high, so nothing failed.

The rule is now stated in Interface, APB and scan: ``apb_prdata`` is 0 while ``apb_pready`` is low or ``apb_pslverr`` is high, and when a write completes. The APB monitor of the testbench checks it on every ``clk_apb`` edge from the end of the first reset on, in every run. A first form of the check, which allowed read data only inside a completing read, failed ``reset_all`` on the unchanged block: an access cut by ``rst_apb_n`` is dropped by the master at once, and the block, whose reset takes effect two edges later, completes it with ``apb_psel`` already low::

    BENCH FAIL apb_prdata 0x00000020 outside a completing read (psel 0 penable 0 pwrite 0 pready 1 pslverr 0)

The rule was therefore written on ``apb_pready`` and ``apb_pslverr`` alone. With the mutant, each of the twelve runs fails at the first core-register access that follows a core read of a nonzero value, for example::

    BENCH FAIL apb_prdata 0x00000020 outside a completing read (psel 1 penable 1 pwrite 0 pready 0 pslverr 0) (at 306000 ps)

Mutants 0, 21, 23 and 27
------------------------

These four change no port under any stimulus that Interface allows, so no test can catch them. The comparison above found no difference in any of them, and counters placed in the mutated copies show how often each mutation was even reached.

Mutant 0 removes the dropping of a stray word (flag low, outside a frame) while the transmit side is up. No such word can reach the head of the transmit FIFO while ``tx_up`` is high. The frame sender pushes only while ``link_up`` is high (``assign tx_valid = word_valid & link_up;``, ``rtl/frame_sender.sv``:74) and pushes each frame whole, its header followed by ``(packet_bytes + 7) >> 3`` payload words (line 273) or the four command words, which is the count that the transmit side takes from the same header (``rtl/emu_tx_port.sv``:263 to 264). The core's ``link_up`` is ``tx_up`` through a synchronizer (lines 202 to 206), so a frame is cut only after ``tx_up`` has fallen, and while it is low ``consume = available & (~tx_up | ...)`` drops one word per cycle (lines 275 to 276). ``tx_up`` cannot rise again before the receiver has relocked, which takes 128 matched words after any drop (``rtl/emu_rx_port.sv``:133 to 157), by which time the 64-word FIFO is empty. A core or transmit reset clears both pointers (lines 75 to 77 and 142 to 144). The stray condition ``tx_up & ~in_frame & available & ~available_flag`` was never true in the twelve runs.

Mutant 21 sets the write enable of bank pair 3 in its read cycles as well. Its ``write_data`` register is then 0 (``rtl/staging_bank.sv``:40, no write select), and the macro model returns the old word and then stores zeros at that row (``rd_out <= memory[addr_in]`` beside ``memory[addr_in] <= wd_in``). The read itself is correct. A difference needs a staged word to be read a second time before it is written again, and no path does that: the data-in port and the transmit port each read a packet's words once, and the slot is released once the packet has left staging or has been dropped (Interface, Slots and credit). Every packet is written in full into a slot before it is read. Over the twelve runs bank pair 3 was read 10,174 times, and no row was read twice without a write between.

Mutant 23 pushes into the command FIFO the beats that the USB side takes and drops while it closes an IU cut by a core reset. Those beats are accepted only in ``USB_CLOSE`` (``usb_cmd_ready = usb_run ? cmd_write_ready : usb_closing && cmd_in_unit;``, ``rtl/usb_ingress.sv``:97). That state is left only for ``USB_ACKNOWLEDGE`` or through a USB reset (``rtl/usb_reset_handshake.sv``:75 to 78 and 93 to 94), and both raise ``usb_flush`` (line 104), which clears the write pointer. Throughout, the core side is in ``CORE_REQUEST``, so ``core_run`` is low (line 165) and nothing is read, and it is cleared by ``core_flush`` (line 166) before ``core_run`` returns. The extra entries are gone before any read. The case was reached once, in ``reset_core`` case ``command_paused``, with no difference at the ports.

Mutant 27 holds the test enable of scheduler entry 9's clock gate high. ``test_enable`` is the ``scan_enable`` port, unchanged through ``uasp``, ``stream_scheduler`` and ``stream_entry``, so in shift mode the gate is open with or without the mutant. In functional mode the entry's flops then take a clock edge in every cycle instead of only in cycles with an event for the entry. In any cycle with ``entry_enable`` low every next-state term equals the flop's own value, because each change in the entry's next-state logic is conditioned on one of the enable's terms and ``need_high`` follows ``need``. The assertion ``enable_covers_change`` (``rtl/stream_entry.sv``:384 to 393) checks exactly this on every core cycle of all 17 entries in every run. The extra edges reload the same values. Entry 9 was gated in about 1.47 million cycles over the twelve runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d0baa4d
     - 2f9e141
   * - Mutants, all draw
     - 26 of 30
     - 26 of 30
   * - Mutants, control draw
     - 19 of 20
     - 20 of 20 (91 caught by ``registers``)
   * - Lines covered
     - 97.49% (1,709 of 1,753)
     - 97.49% (1,709 of 1,753)
   * - Branches covered
     - 96.47% (711 of 737)
     - 96.47% (711 of 737)
   * - Bench, sum of the twelve runs under ``make bench``
     - 16.8 s
     - 18.1 s
   * - Mutant check
     - 598 s
     - 689 s

Both runs ended in SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passed. Gate-level simulation and the rest of sign-off were not run, so the new check has not yet been seen on the synthesized and final netlists. Mutants 0, 21, 23 and 27 stay survivors, since the mutant check did not prove them equivalent within its time.
