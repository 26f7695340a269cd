mutants-2: proofs for the four survivors
========================================

Four mutants survived the mutant check of run mutants-1: 0 (``rtl/emu_tx_port.sv``, ``~available_flag`` stuck at 0 in ``consume``), 21 (``rtl/staging_bank.sv``, the write enable of bank pair 3 stuck at 1), 23 (``rtl/usb_ingress.sv``, ``usb_run`` stuck at 1 in ``cmd_push``) and 27 (``rtl/clock_gate.sv``, the test enable of scheduler entry 9's clock gate stuck at 1). No test can catch any of them, because none changes a port under the stimulus that Interface allows. This run answers 23 and 27 with proofs that are run by ``make formal``. Mutants 0 and 21 are neither caught nor proved.

``signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`` ran on three cores at b32d302 before the proofs were added and again at 5373b87 with them. The RTL is that of the freeze (0758ba5) throughout. The proofs are not part of sign-off, so the mutant check's figures are the same in both runs.

How the mutant check judges
---------------------------

A mutant counts as caught only when a bench run fails or hangs. The check replaces a survivor when its own proof shows the mutant equal from a start of zeros, and that proof (latch correspondence, then a bounded SAT call) showed none of the four equal. A proof outside the check therefore does not change its figures. A bench that reads a signal inside ``dut`` breaks the design check's rule for benches, and the RTL's own assertions are left out of the mutated netlists, so mutant 27 cannot be caught by a check on the gate's test enable either.

Proofs
------

Every proof is a SymbiYosys file in ``formal/`` that reads the RTL with ``read_slang`` and starts from all registers at 0, as the mutant check's own proofs do. The reset inputs are free, so every sequence of resets from that start is covered. Each file also holds a control task that proves a deliberately wrong change and must fail, so that a proof cannot pass on a harness that checks nothing. ``make formal`` runs every file and fails unless every proof passes and every control fails. A time-out is a failure (600 s for ``entry_gate`` and ``pipe_head``, 1,200 s for ``ingress_push``).

.. list-table::
   :header-rows: 1

   * - File, task
     - Claim
     - Engine
     - Result
   * - ``entry_gate``, proof
     - ``stream_entry`` with the SE pin of its ICG tied to 1 has the outputs of the entry as built, for every input
     - abc pdr, multiclock
     - passed, converged in frame 2, 3 s
   * - ``entry_gate``, control
     - the same with the ICG's ENA tied to 0
     - smtbmc, depth 12
     - failed at step 1, as it must
   * - ``ingress_push``, facts
     - control outputs of the mutant's command FIFO match the block's wherever the block uses them
     - abc pdr, multiclock
     - passed, about 200 s
   * - ``ingress_push``, head
     - the head word matches while ``cmd_valid`` is high and in the core cycle after
     - smtbmc, k-induction, depth 3
     - passed, basecase and induction, 4 s
   * - ``ingress_push``, control and head_control
     - the mutant's FIFO without its write reset; its write data with bit 0 held at 0
     - abc pdr; abc bmc3, depth 40
     - failed at steps 31 and 3, as they must
   * - ``pipe_head``, proof
     - ``pipe_unit`` reads ``cmd_data``, ``cmd_last`` and ``cmd_bytes`` only while ``cmd_valid`` is high and in the cycle after
     - abc pdr
     - passed in frame 20, 62 s
   * - ``pipe_head``, control
     - the same claim without the cycle after
     - smtbmc, depth 8
     - failed at step 1, as it must

``make formal`` took 271 s on one core at 5373b87, and 307 s when run again at afeadfb. It was also seen to fail twice. A copy of ``entry_gate`` whose proof task tied ENA to 0 gave ``FAIL  zz_bad`` (``DONE (FAIL, rc=2)``) and make exited 2, and with ``sby`` off the path each file failed. The copy was then removed.

Mutant 27
~~~~~~~~~

``entry_gate`` builds a miter of two copies of ``stream_entry``, one as built and one whose ICG has its SE pin tied to 1, with the ICG modelled by ``tb/models/icg_cell.sv`` (a latch that is open while CLK is low, and an AND). All inputs are free, ``test_enable`` included. ``abc pdr`` proves that every output of the two copies is equal in every step. Because scheduler entry 9 is an instance of this module and its ICG's SE pin is the mutated pin, the block with the mutant is equal to the block as built.

Mutant 23
~~~~~~~~~

The mutant differs from the block only in the write enable of ``u_cmd_fifo``. ``formal/ingress_push.sv`` therefore places a second ``async_fifo_flop`` beside the block's own, written on every accepted beat (``cmd_accept``) and connected otherwise as in ``usb_ingress``, and compares their outputs wherever the block reads them:

- ``write_ready`` while ``usb_run`` is high, the only case in which ``usb_cmd_ready`` uses it;
- ``read_valid`` while ``core_run`` is high, the only case in which ``cmd_valid`` uses it and the only case in which the FIFO pops;
- ``read_data`` while ``cmd_valid`` is high or was high in the previous core cycle.

If these hold in every cycle, the mutant's ports equal the block's, because every other signal of the block is a function of these uses. The facts task proves the first two together with three helper facts: equal read pointers, at most four extra pushes, and no core activity while the write pointers differ or the head register has just loaded from FIFOs that differ. The head task takes these facts as assumptions and proves the third comparison, with equal entries whenever the write pointers are equal and an equal head register after a core edge at which they were. The flush that ends every closing opens every entry's gate, so both FIFOs then hold the same words.

``pipe_head`` closes the chain. ``pipe_unit`` is the only reader of ``cmd_data``, ``cmd_last`` and ``cmd_bytes`` in ``uasp``. Its miter feeds one copy the real head and the other copy unrelated data in every cycle outside ``cmd_valid`` and the cycle after, and ``abc pdr`` proves every output equal. The command store address and data are compared only in cycles with ``store_write_valid``, the only cycles in which ``command_store`` takes them.

The proofs of ``ingress_push`` rest on these assumptions, each written in the harness with its source:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - every input changes only at a rising edge of its own clock
     - Interface, USB pipes (every pipe is a valid/ready stream on ``clk_usb``); Interface, Ports, Clocks and resets (resets synchronized in their own domain); the core-side inputs come from ``clk_core`` logic
   * - every ``clk_usb`` period holds at least two rising edges of ``clk_core``
     - Interface, Ports, Clocks and resets (900 MHz against 312.5 MHz, 2.88 core edges a USB period)
   * - ``usb_reset`` and ``core_reset`` last at least 4 cycles of their own clocks
     - Interface, Ports, Clocks and resets (32 and 128 cycles), of which 4 are enough

The clock rule is needed. Before it was added, with 4-cycle resets, ``abc pdr`` found a trace in 53 steps in which the USB side leaves a USB reset while it still sees the core's request from a core reset that ended during it, so that it closes and acknowledges a request that the core no longer holds. A core reset that begins just then takes this stale acknowledge, and the core runs while the USB side closes the next IU. With the mutant the dropped beats of that IU reach the core. In the trace ``clk_core`` runs slower than ``clk_usb`` at the end of the USB reset, so that the core's request falls too late for the USB side. At 900 and 312.5 MHz the core's request falls within one ``clk_usb`` period, so the handshake depends on ``clk_core`` being the faster clock. A first form of the proof, with the specified 32 and 128 cycles, no clock rule and all three comparisons in one task, ran 21 minutes without deciding.

Mutant 0
~~~~~~~~

Not proved. The mutant holds a stray word (flag low, outside a frame) at the head while ``tx_up`` is high instead of dropping it. It is equal to the block exactly when no stray ever reaches the head while the transmit side is up. That claim needs four things at once: the frame sender pushes whole frames while ``link_up`` is high, the transmit FIFO carries them in order, a started frame never runs dry, and every word of a frame cut by the link going down has been dropped before ``tx_up`` rises again. The reader counts a frame's payload down in every cycle of the frame, so a frame that runs dry puts the reader out of step. A WDATA frame of up to 128 words may start with only 15 words in the FIFO, and the staging reads must then refill it, which rests on Plan, Bank rotation (no access waits more than three cycles). The last of the four rests on the receiver's relock time, 128 ``clk_emu_rx`` cycles after ``rx_link_up`` falls, and on both link clocks running at 100 MHz. A harness of ``frame_sender``, ``command_store`` (macro output cut free) and ``emu_tx_port``, with the reset lengths, the clock rule, packets of 1 to 1,024 bytes and ``rx_link_up`` held low for at least 120 ``clk_emu_tx`` cycles, was given to ``abc pdr`` for 24 minutes. It restarted 12 times after time-outs, reached frame 115 at most, and did not decide::

    SBY  5:10:59 [stray] engine_0: 21 : ... 21 18 14 16 16 13 9 13 7 7 5 6 8 11 13 19 16 15 25250 ~1704   0   0   345.87 sec

In that harness the staging reads were free, so it could not have passed as it stood. The relock lemma on ``emu_rx_port`` alone was proved by ``abc pdr`` in 527 s with multiclock, and timed out at 600 s without it. A proof of the transmit claim needs the staging read timing as an assumption and an invariant that relates the sender's word count, the FIFO's 64 entries and the reader's frame count. The engines do not find such an invariant, and it was not written here. Neither the harness nor the lemma is committed, because ``make formal`` must not hold a proof that does not pass.

Mutant 21
~~~~~~~~~

Not proved. The mutant writes zeros into the row that a read of bank pair 3 has just returned. It is equal to the block if no staged row is read twice without a write between. That is a property of the whole core: the slot pool's lists, the scheduler's release of slots, the frame sender's reads and the data-in port. A unit proof of ``staging_bank`` or ``staging_buffer`` would have to assume it, and that assumption is no interface rule, so no proof was run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - b32d302
     - 5373b87
   * - Mutants, all draw
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants, control draw
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 97.49% (1,709 of 1,753)
     - 97.49% (1,709 of 1,753)
   * - Branches covered
     - 96.47% (711 of 737)
     - 96.47% (711 of 737)
   * - Bench, RTL simulation time
     - 18.6 s
     - 17.4 s
   * - Mutant check, wall time
     - 715 s
     - 652 s
   * - Mutants proved equal outside the check
     - none
     - 23 and 27 (``make formal``, 271 s)

Both runs ended in SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passed, and both name the same survivors::

    PASS  mutants      2 of 2 items passed, 652 s
            note: survivor 0 (all): rtl/emu_tx_port.sv:275: '~available_flag' stuck at 0 in '~tx_up | in_frame | ~available_flag', in the logic of u_emu_tx_port.consume
            note: survivor 21 (all): rtl/staging_bank.sv:25: u_staging_buffer.g_bank[3].u_bank.write stuck at 1
            note: survivor 23 (all): rtl/usb_ingress.sv:99: u_usb_ingress.u_handshake.usb_run stuck at 1 in 'cmd_accept && usb_run', in the logic of u_usb_ingress.cmd_push
            note: survivor 27 (all): rtl/clock_gate.sv:13: u_stream_scheduler.g_entry[0].u_entry.u_gate.test_enable stuck at 1 at pin SE of u_stream_scheduler.g_entry[9].u_entry.u_gate.u_icg

What remains
------------

Mutants 0 and 21 still survive without a proof, for the reasons above. ``make formal`` is not part of ``make ci``, since it adds about 4.5 minutes to a CI run that aims at 20. The proofs start from all registers at 0, as the mutant check's own proofs do, and do not cover a start from other values. The dependence of the USB reset handshake on ``clk_core`` being faster than ``clk_usb`` is not stated in Plan, Crossing reset handshake.
