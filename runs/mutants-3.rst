mutants-3: the staging pin bench and the transmit stray trial
=============================================================

Two mutants were left by run mutants-2 with neither a catching test nor a proof: 0 (``rtl/emu_tx_port.sv``:275, ``~available_flag`` stuck at 0 in ``consume``) and 21 (``rtl/staging_bank.sv``:25, the write enable of bank pair 3 stuck at 1). The RTL is that of the freeze throughout, and nothing under ``rtl/`` was changed. Mutant 21 is now caught by a second bench that watches the pins of the staging macros. Mutant 0 is still neither caught nor proved.

``signoff run signoff/uasp.toml --only bench,mutants,coverage`` ran at 23551ad before the change and at 08f7a78 after it. Because the new bench is an ``[[extra_bench]]`` and the entry is not in ``signoff/uasp.toml``, the same command also ran at 08f7a78 on a copy of the configuration in the build folder with the entry below added. All three runs used three or four cores.

Mutant 21
---------

The mutant keeps ``write`` of bank pair 3 high, so every read cycle of the pair also writes its ``write_data`` register, which is 0 outside a write, into the row that it reads. The read returns the old word, and the zeros are seen only by a second read of the row before it is written again, which no path makes. The fault is therefore real at the macro pins and hidden at the ports.

The design's bench may not reach inside ``dut`` (a ``bind`` counts as reaching in), so the check is a second bench, ``tb/staging_pins_tb.sv``. Its top ``staging_pins_tb`` instantiates ``uasp_tb`` unchanged, so every test of the design's bench can run in it. The monitor is bound to the model of ``fakeram_256x64`` and reads only ``clk``, ``ce_in``, ``we_in`` and ``addr_in``. The mutant check simulates a netlist that Yosys has flattened into one module, in which every net is renamed and the macros stay instances with names such as ``\u_staging_buffer.g_bank[3].u_bank.u_low.g_256x64.u_macro``. A hierarchical name such as ``dut.u_staging_buffer.g_bank[3]`` would not resolve there, while a bind to the macro model stands in both builds. Each monitor takes its bank pair and half from its own instance name, and the command store's macro of the same type is left out.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails
   * - a row is read with no write since its last read
     - at the read
   * - a macro is written in a run and never read
     - at the end of the run
   * - not exactly 16 staging macros are watched, or a name gives no pair and half
     - at 1 ns

Accesses are judged from the fourth ``clk_core`` edge after the first release of ``rst_core_n``, because the bank registers start from random values. With no mutant on, all twelve tests pass in the new bench, with between 60 (``registers``) and 1,979 (``ordering``) writes per macro and no row read twice. The bench is given to sign-off by this entry:

.. code-block:: toml

   [[extra_bench]]
   top = "staging_pins_tb"
   files = ["model/uasp_model.sv", "tb/uasp_tb.sv", "tb/staging_pins_tb.sv"]
   inc = ["tb"]
   plusargs = ["+test=registers", "+test=early_status"]

The two runs add 0.6 s of simulation. The mutant check runs an extra bench only for mutants that the design's bench leaves alive, and an extra bench does not count at a release.

The checks were seen to fail. On the mutant check's netlist of run 23551ad, built with the new bench, mutant 21 fails ``registers`` and ``reset_all``, while mutant 0 and the netlist with no mutant on pass both. In the run with the entry, the mutant check reports ``21,all,caught,staging_pins_tb.test=registers``, and its log of mutant 21 ends as below. The end-of-run check prints after the testbench's own verdict, which sign-off accepts because any BENCH FAIL fails a run::

    BENCH PASS
    BENCH FAIL bank pair 3 low: 120 writes and no read
    BENCH FAIL bank pair 3 high: 120 writes and no read
    staging pins: 16 macros watched, 60 to 120 writes and 0 to 61 reads each

A copy of the bench bound to ``fakeram7_128x64`` instead watches no staging macro and fails::

    BENCH FAIL 0 staging macros watched, not 16 (at 1000 ps)

Mutant 0
--------

Not proved. The mutant differs from the block only when a word without the flag stands at the head between frames while the transmit side is up (``tx_up & ~in_frame & available & ~available_flag``). A harness, ``tx_stray``, put ``emu_tx_port``, with the model of its FIFO macro, beside a writer model and asserted that this condition never holds. The writer model stands for ``frame_sender`` and pushes a header with a length of 0 to 1,024 bytes and then ``(length + 7) / 8`` payload words, only while ``link_up`` is high, and starts with a header again after ``link_up`` falls or a core reset. Payload words and the header bits above bit 10 were driven with zeros, because ``emu_tx_port`` reads only ``available_word[10:0]`` for its control and a payload word reaches that logic only once it is already a stray.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - every ``clk_emu_tx`` period holds 8 to 10 rising edges of ``clk_core``
     - Plan, Clocks and modes (900 and 100 MHz)
   * - inside an open frame the writer pushes at least once every 8 core cycles in which the FIFO has room
     - not shown; it rests on the staging reads of Plan, Bank rotation
   * - ``rx_link_up`` stays low for 120 ``clk_emu_tx`` cycles once it falls
     - the receiver's relock after 128 matched words, not proved here
   * - ``rst_emu_tx_n`` lasts 16 cycles, ``rst_core_n`` 16 core cycles (128 specified)
     - Plan, Minimum lengths
   * - every input changes only at a rising edge of its own clock, and the first rise of ``rx_link_up`` is free
     - as in run mutants-2

A first form proved the claim in 0.7 s and was empty. Its rule on ``rx_link_up`` was sampled by a ``clk_emu_tx`` flop and never let the link rise, which a claim that ``payload_remaining`` never reaches 3 showed by passing as well. With the rule on the formal clock, the harness does reach ``tx_up`` high and pushes into the FIFO, for which ``abc pdr`` found traces of 129 and 115 steps.

.. list-table::
   :header-rows: 1

   * - Form
     - Latches
     - Result
   * - as above, lengths of 0 to 1,024 bytes
     - 4,597
     - ``abc pdr``, undecided after 600 s at frame 142, with SAT calls timing out
   * - lengths in whole words of 8 bytes, FIFO memory mapped and its constant bits dropped
     - 1,420
     - ``abc pdr``, undecided after 900 s at frame 149
   * - the same with lengths of at most 120 bytes, which start only when whole and need no rate
     - 1,420
     - ``abc pdr``, undecided after 600 s at frame 158

Whole-word lengths give every payload count that the reader can see, because the reader uses a length only through ``(length + 7) / 8``. The first run of the second form counted the writer's payload from the unrounded length while the header carried the rounded one, and with short frames ``abc pdr`` found the strays that this makes in 183 steps, so that form can fail. The short form is undecided as well, which points to the 64 FIFO entries rather than the fill rate as what holds the engine up. The core reset of 16 cycles can also be too short for the claim, because a transmit side that sees the reset only after it has ended may still be inside the cut frame when the sender starts the next one, so a proof would take the specified 128 cycles.

The writer model also needs a lemma of its own. A harness of ``frame_sender`` with the staging reads of Plan, Bank rotation (a transmit read waits at most three cycles and returns four cycles after it is accepted) and the command store's answer left free found a trace of 5 steps that breaks the framing. A command frame whose header is dropped while ``link_up`` is low goes on from ``SEND_COMMAND_WAIT`` and pushes its command words without a header if ``link_up`` returns before the command store answers. Only the length of a link-down period excludes this, since ``tx_up`` stays low for at least 16 ``clk_emu_tx`` cycles after a transmit reset and 120 after a relock. With the command store's two-cycle read and ``link_up`` held low for at least 16 core cycles, ``abc pdr`` did not decide the framing within 600 s (frame 23 on 356 latches), nor a rate of one payload word within 12 core cycles of the header and within 8 of the last word (frame 27). The rate assumption of the transmit harness is also stronger than the sender, because by the RTL's pipeline the first payload word of a WDATA frame can follow its header by up to nine core cycles (one to issue the read, up to three of bank wait, four of read and one to push). The relock time of ``emu_rx_port`` was not proved here either.

A proof therefore needs an invariant that ties the sender's word count, the 64 FIFO entries and the reader's frame count together, which the engine does not find unaided, a rate stated over several words, and the two lemmas above. No harness is committed, since ``make formal`` must not hold a proof that does not pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 23551ad
     - 08f7a78
     - 08f7a78 with the entry
   * - Mutants, all draw
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%), 86.7% by the design's bench alone
   * - Mutants, control draw
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Survivors
     - 0, 21, 23, 27
     - 0, 21, 23, 27
     - 0, 23, 27
   * - Lines covered
     - 97.49%
     - 97.49%
     - 97.49%
   * - Branches covered
     - 96.47%
     - 96.47%
     - 96.47%
   * - Bench, RTL simulation time
     - 14.2 s
     - 20.2 s
     - 21.5 s
   * - Mutant check, seconds as reported
     - 460 s
     - 626 s
     - 757 s

The bench time is that of the design's twelve runs. It rose in the last two runs because a proof ran beside them on the same cores. Each run ended in SIGNOFF PARTIAL with bench, coverage and mutants passed. The run with the entry reported::

    PASS  mutants      2 of 2 items passed, 757 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 0 (all): rtl/emu_tx_port.sv:275: '~available_flag' stuck at 0 in '~tx_up | in_frame | ~available_flag', in the logic of u_emu_tx_port.consume
            note: survivor 23 (all): rtl/usb_ingress.sv:99: u_usb_ingress.u_handshake.usb_run stuck at 1 in 'cmd_accept && usb_run', in the logic of u_usb_ingress.cmd_push
            note: survivor 27 (all): rtl/clock_gate.sv:13: u_stream_scheduler.g_entry[0].u_entry.u_gate.test_enable stuck at 1 at pin SE of u_stream_scheduler.g_entry[9].u_entry.u_gate.u_icg

What remains
------------

Until the entry is added to ``signoff/uasp.toml``, sign-off does not run the new bench and mutant 21 stays a survivor there. At a release mutant 21 counts as a survivor in any case, because only the design's bench binds. The end-of-run check catches a pair that is never read in a run, and not a fault that turns only some reads into writes. Gate-level simulation does not run extra benches, and ``make formal`` was not run again, since ``formal/`` is unchanged. Mutants 23 and 27 rest on the proofs of run mutants-2, and mutant 0 on the argument of run mutants-1 alone. That a command frame cut by the link needs a link-down period longer than the command store's read is not stated in Plan, Emulator link.
