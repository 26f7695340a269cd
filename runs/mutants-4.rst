mutants-4: a proof for mutant 0
===============================

Mutant 0 (``rtl/emu_tx_port.sv``, ``~available_flag`` stuck at 0 in ``consume``) is now proved equivalent in its context by ``make formal``. The mutant differs from the block only when a word without the frame flag stands at the head between frames while the transmit side is up. Three proofs show that this never happens. The transmit port is proved against a contract for its writer, the frame sender is proved to keep that contract, and the receiver is proved to stay down long enough after a link drop. The RTL is that of the freeze, and nothing under ``rtl/`` was changed.

The proofs
----------

.. list-table::
   :header-rows: 1

   * - File
     - Design
     - Claim
   * - ``formal/tx_stray.sby``
     - ``emu_tx_port`` with the model of its FIFO macro, and a writer model in place of ``frame_sender``
     - no word without the flag stands at the head between frames while ``tx_up`` is high, the port's own two assertions hold, and ``link_up`` stays low for at least 16 core cycles once it falls
   * - ``formal/sender_frames.sby``
     - ``frame_sender``, with models of the command store's and the staging buffer's read latency
     - the sender keeps the writer contract below
   * - ``formal/rx_relock.sby``
     - ``emu_rx_port``
     - ``rx_link_up`` rises only after at least 130 ``clk_emu_rx`` cycles low

The transmit claim is the stronger form of the mutant's condition::

    stray: assert (!(tx_up & ~in_frame & available & ~u_port.available_flag));

It is closed by 1-induction (``smtbmc yices``) with 534 hand-written claims in ``formal/tx_stray.sv``. Each FIFO slot carries a ghost count of the payload words that its frame still owes after it, written at the push. The slot claims say that a slot has the flag exactly when the slot before it owes nothing, and that an open frame's header belongs to the writer's current frame. Further claims tie the reader's ``payload_remaining`` and head word to the slot that they came from, and bound the three views of the write pointer (the Gray synchronizer's two stages and ``write_pointer_tx``) against the words that a running frame still needs. Other claims cover the stop of the writer and the drain of the FIFO while ``tx_up`` is low, and the clearing of both pointers by either reset. A single task with every claim did not finish, at depth 3 within 20 minutes nor at depth 1 within 5. The step is therefore split into 56 tasks. Each task checks its own claims and takes all others as given one step earlier (``chformal -delay 1`` before ``-assert2assume``), so together the tasks make one induction step over all claims. The base case starts from all flops at zero.

The writer contract is what ``sender_frames`` proves on the sender's output, besides pushes only while ``link_up`` is high, which its ``tx_valid`` gate gives: whole frames of a header with a length of at most 1,024 bytes followed by exactly ``(length + 7) / 8`` payload words, a header first after any cycle with the core reset or ``link_up`` low, and a rate. In a frame of more than 15 payload words, once its first payload word is out, each further word follows within 8 core cycles in which ``tx_ready`` is high. That proof is a 16-induction (``smtbmc yices``) on one clock with 18 claims. Its assumption that ``link_up`` stays low for 16 core cycles is a claim of ``tx_stray``, which depends on training and resets only and not on the writer. The writer model in ``tx_stray`` drives payload words and header bits above bit 10 with zeros. The transmit port's control reads a word's data only through ``available_word[10:0]`` of a header, and a payload word reaches that logic only as a stray, so the data cannot change the port's control before a stray.

The receive port's link logic runs on ``clk_emu_rx`` alone, so ``rx_relock`` runs it on one clock with every other input free (``smtbmc yices``, 2-induction). The bound is one cycle longer than the 128 matched words and the lock register, because ``remote_locked`` is cleared with the link and is set again only by a flagged TRAIN word, which takes a cycle of its own.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Proof
     - Source
   * - each ``clk_emu_tx`` period holds 8 to 10 rising edges of ``clk_core``
     - ``tx_stray``
     - Plan, Clocks and modes (900 and 100 MHz). The tolerance of one edge either way is not stated there.
   * - every input changes only at a rising edge of its own clock
     - ``tx_stray``
     - Interface, Clocks and resets, and the sender's outputs are ``clk_core`` flops
   * - ``core_reset`` lasts at least 128 ``clk_core`` cycles and ``emu_tx_reset`` at least 16 ``clk_emu_tx`` cycles, and either can come at any time
     - ``tx_stray``
     - Interface, Clocks and resets, and Plan, Minimum lengths
   * - ``rx_link_up`` stays low for 72 ``clk_emu_tx`` cycles once it falls, and its first rise is free
     - ``tx_stray``
     - the 130 ``clk_emu_rx`` cycles of ``rx_relock``, which cover 72 transmit cycles while ``clk_emu_rx`` runs at most 1.8 times as fast as ``clk_emu_tx``. Plan, Clocks and modes gives both as 100 MHz, and no ratio is stated.
   * - a write-data packet has 1 to 1,024 bytes
     - ``sender_frames``
     - Interface, Link frames
   * - a transmit read waits at most three cycles
     - ``sender_frames``
     - Plan, Bank rotation
   * - the command store answers two cycles after it takes a read, staged read data arrive four cycles after the read is accepted, and the core reset clears both
     - ``sender_frames``
     - the RTL of ``command_store`` and ``staging_read_port``, modelled here and not proved against it
   * - the transmit FIFO takes nothing during a core reset
     - ``sender_frames``
     - the RTL of ``emu_tx_port`` (``tx_ready = room & ~core_reset``)

By the claims' arithmetic the drain needs ``rx_link_up`` low for 69 transmit cycles, for 64 FIFO words, the head register and the synchronizer's lag. The port needs only 4 words of margin against a writer that pushes one word each transmit cycle, and its 15 words before a frame starts leave room to spare. The rate needs no bound on a frame's first payload word, because a frame leaves the port only with 15 words or its whole payload behind the header.

Checks that must fail
---------------------

Each file has tasks that are expected to fail. The two ``reach`` tasks show that the proofs are not empty, and the controls show that each claim can fail.

.. list-table::
   :header-rows: 1

   * - Task
     - Change
     - Result
   * - ``tx_stray`` ``reach``
     - asserts that a long frame never leaves while its writer still owes words
     - fails at step 368 (``abc bmc3``, one fixed clock phase, no reset, a link that stays up)
   * - ``tx_stray`` ``control``
     - the writer pushes one payload word too many, only ``stray`` kept
     - fails on ``stray`` at step 352 (``abc bmc3``, as above)
   * - ``sender_frames`` ``reach``
     - asserts that a frame of 16 words or more is never pushed to its end
     - fails at step 31
   * - ``sender_frames`` ``control``
     - ``link_up`` may return one cycle after it falls
     - fails on ``frame_payload`` at step 5, the command frame of run mutants-3 whose words follow a dropped header
   * - ``sender_frames`` ``rate_control``
     - a transmit read may wait without bound
     - fails on ``rate`` at step 17
   * - ``rx_relock`` ``control``
     - asks for 131 cycles
     - fails at step 263, after a drop and a relock

The claims were also seen to fail while they were written. The first form of the slot claims left the writer's frame count unchained from the FIFO, and induction failed on ``header_waits``. The first split delayed the harness's own assumptions together with the claims, and induction then failed on ``read_lag1`` at a ``clk_emu_tx`` edge with only two ``clk_core`` edges in its period. A ``sender_frames`` control written with ``n:rate`` kept no assertion at all, because the flattened name is ``u_check.rate``, and it passed until the name was corrected.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run mutants-3
     - This run
   * - Mutant 0
     - neither caught nor proved, ``abc pdr`` undecided after 600 to 900 s
     - proved equivalent in its context by three proofs
   * - Proof files in ``make formal``
     - 3
     - 6
   * - Assumptions not in the plan
     - 5 of 5 in the transmit harness were unproved or not stated
     - 2 clock ratios, and the read latencies taken from the RTL

``make -j4 formal`` at a5b30f3 passed all six proof files, each with its tasks that must fail failing::

    PASS  entry_gate  (4 s)
    PASS  ingress_push  (251 s)
    PASS  pipe_head  (38 s)
    PASS  rx_relock  (15 s)
    PASS  sender_frames  (44 s)
    PASS  tx_stray  (435 s)
          [build/formal/tx_stray_reach] DONE (FAIL, rc=0)
          [build/formal/tx_stray_control] DONE (FAIL, rc=0)

``-j4`` bounds the solver processes through the make jobserver. Without it ``sby`` starts one process per core. Of the 56 induction tasks of ``tx_stray`` the solver needs at most 33 s for each, apart from ``head_open`` at 193 s.

What is not covered
-------------------

The models of the command store's and the staging buffer's latency are taken from their RTL and not proved against it, and the staged read's wait of three cycles is taken from the plan. The clock ratios of the first and fourth assumptions are not in the plan. The proofs start from all zeros rather than from any state, run in functional mode only, and do not cover the gate-level netlists. Sign-off's mutant check does not read these proofs, so it still reports mutant 0 as a survivor.
