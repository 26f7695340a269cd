Model check
===========

The ordering and credit protocol is checked in two Murphi models before the scheduler and resequencer RTL is written. The message model (``model/murphi/messages.m``) follows commands, credit, data and status between the host, the block and the device, one message at a time. The cycle model (``model/murphi/scheduler.m``) follows the scheduler loop of ``stream_scheduler`` one core cycle at a time. Both are checked exhaustively by Rumur, which turns each model into a C verifier.

Running the check
-----------------

``scripts/run_model.sh`` runs both models. For each it generates the verifier with ``rumur --threads 4 --deadlock-detection stuck``, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with a limit of 300 s. Files and logs go to ``build/model/``. Other model files can be given as arguments, and ``MODEL_TIME_LIMIT`` overrides the limit in seconds.

A model passes only if the verifier exits with status 0 and prints ``No error found.`` with its state count. An assertion, invariant or liveness failure, a deadlock, a cover point never reached, a time-out, a model that Rumur rejects and a verifier that prints no verdict each fail the model. The script ends with ``model: N passed, N failed`` and exits non-zero if any model failed, or with status 2 if ``rumur`` or ``gcc`` is missing. Rumur is the Debian package ``rumur``.

Message model
-------------

The model holds four agents.

- The host issues Command IUs (read or write) on free tags, sends one data-out packet at a time for each primed packet, and may send one ABORT TASK for each command. It receives Write Ready, Read Ready, Sense and Response IUs, primes and data-in packets.
- The block keeps a table entry for each stream (queued, active, ended, aborting, aborted), the free slot count and each stream's granted and staged slots, and the command order. It sends CMD frames in order while the link is up, grants ``min(CAP - held, free, need)`` to any active stream with the head write's reserve of ``CAP - held(head)`` and, for a later write, the read reserve of one slot above it, sends WDATA only for the head write, sends staged read packets to the host, and sends the Sense or Response IU once the stream's drains are done.
- The device holds at most one command for each tag. It sends WREQ and RREQ in any pieces up to the command's length, RDATA within its credit, and STATUS at any time. It answers every ABORT with a STATUS that has bit 17 set, and drops every command when the link goes down. It may choose to serve one read first, and then sends no WREQ until that read's offer has been credited in full.
- The link toward the block is an in-order FIFO of six frames for each stream. A link-down step empties it, drops every command in the device, ends every command whose CMD was sent and closes every stream that is being aborted, as the interface states. The link then comes up again in a later step.

The sizes are the smallest at which the head write's reserve, a later write's staged data and the read reserve fill the slot pool between them.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - streams (tags)
     - 3
   * - slots
     - 4
   * - cap (slots held by one stream)
     - 2
   * - read reserve
     - 1
   * - packets in one command
     - 2
   * - WREQ and RREQ count
     - 1 or 2
   * - frames in flight toward the block, each stream
     - up to 6
   * - commands
     - unbounded, tags are reused

Fields that mean nothing in the current state (the need of an ended stream, the device's counts once it has answered, empty FIFO entries) are undefined, so that states that differ only there are one state. Streams are a Murphi scalarset, and the verifier folds states that differ only by a renaming of tags.

Deadlock freedom is checked by a drain. At any step the model may enter the drain, after which the host sends no new command and no ABORT TASK, the link does not go down, and the device sends STATUS only after the whole command has moved. Every state that can be reached without the drain can therefore also be drained. Under the drain each step makes progress, so a stream that never ends shows up as a state in which no rule can fire, which Rumur reports as a deadlock. A drained state with every tag free has a rule of its own and is not reported.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - free plus held equals the slot count
     - an invariant that the free count plus every stream's granted and staged slots is 4
   * - no slot owned twice
     - a grant asserts that it takes no more than the free count, a release asserts that the stream holds the slot, and the invariant above holds after both
   * - no stream above the cap
     - an invariant that no stream holds more than 2 granted and staged slots
   * - no zero grant
     - an assertion on every prime and every RCREDIT count
   * - every primed packet has a slot
     - an invariant that a write's granted slots equal the host's primed packets not yet sent
   * - write data in sequence order
     - the device asserts on every WDATA that no older write that it holds is still waiting for data, and that the packet was requested
   * - read credit within the offer
     - the device asserts that RCREDIT never exceeds what its RREQ frames offered
   * - data and status on the right stream, status after data
     - the host asserts that a data-in packet arrives only for a read tag, after Read Ready, and that the Sense IU of a read ended by STATUS follows exactly as many data-in packets as the device sent RDATA frames
   * - no tag reused while the device may still answer it
     - the block asserts on every Command IU that the device holds no command for the tag and no frame for it is on the link
   * - every message expected
     - every receiver asserts that its state expects the frame or IU, apart from the drops that the interface states (frames of an aborting stream, WDATA and RCREDIT that reach the device after its STATUS)
   * - every command ends
     - the drain, with deadlock detection
   * - a read with need is granted credit
     - a liveness property that from every drained state a state with no active read waiting for credit can be reached

The model leaves out the USB reset and the core reset, the 8-bit command sequence number (the block keeps the command order as a list), the IU and tag errors of the command pipe (the host always conforms), packet contents and byte counts, the crossing FIFOs, link training (link-up is one step), the staging crossbar, a second ABORT TASK for one command, and a device that breaks its credit. Within one stream, packets are counted rather than numbered, so their order inside a stream is not checked.

Cycle model
-----------

The cycle model holds the scheduler's registers for three streams: the registered eligibility bits, the round-robin pointer, the free count, and each stream's held slots, need and role (reader, writer, ended and draining, or idle), together with the write order. Each rule is one core cycle.

1. The round-robin pick takes the first eligible stream after the previous pick.
2. The grant is ``min(CAP - held, avail, need)`` of the picked stream, where ``avail`` is the whole free count for the head write, the free count above the head write's reserve ``CAP - held(head)`` for a read, and the free count above that reserve and the read reserve of one slot for a later write. All terms come from the registers at the start of the cycle. A zero grant is dropped.
3. The eligibility bits for the next cycle are loaded from the registers at the start of this cycle. A stream is eligible when it is a reader or writer and its grant computed from those registers is nonzero, and every bit is cleared for this cycle's pick and whenever the free count after this cycle's grant is zero.
4. At the same edge one event may apply to one stream: a request of 1 or 2 packets, a release of 1 to 4 of its held slots, the end of its command, or the start of a new command. Released slots enter the free count at that edge, so they can be granted from the next cycle on.

No other stall or bypass is modelled. Readers, ended streams and the head write may release slots. A write that is not the head keeps its slots, because its data waits for the head write.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - streams
     - 3
   * - slots
     - 8
   * - cap
     - 4
   * - read reserve
     - 1
   * - need of one stream
     - 0 to 5
   * - events in one cycle
     - at most one

The slots-to-cap ratio is the design's (32 to 16). The model checks the invariants ``free + held = total`` and ``held <= CAP`` after every cycle, and asserts that no stream is picked in the cycle after it was granted and that a sent grant is 1 to ``CAP``. Liveness uses a quiet mode, entered at any cycle, after which no request arrives and no command starts or ends. The first liveness property requires that from every quiet state the head write can reach a state in which it holds ``CAP`` slots or needs nothing more. The second requires that from every quiet state each reader can reach a state in which it holds ``CAP`` slots or needs nothing more. The head write gets no request in quiet states, as with a device that serves a read before it asks for the head write's data. The pick is deterministic, so both properties hold only if the scheduler itself serves the head write and the reads.

The model leaves out the full stream count, the 6-bit width of the free count, two events in one cycle, and everything outside the loop (primes, credit frames, staging).

Decisions
---------

The interface does not settle every case that the models meet. The models take the following choices, and the RTL must take the same.

- An ABORT TASK for a stream whose STATUS has arrived but whose Sense IU has not been sent: the models take the rule of Interface, Aborts for this case. The host thus sees exactly one IU end each command.
- An aborted read keeps its granted empty slots until the ABORT's answer (or link-down) arrives, as for a USB reset.
- A stream whose STATUS arrived before the link went down keeps the device's status in its Sense IU.
- A frame toward the device is taken by the device in the step that sends it. A delay in that direction only postpones what the device does next, and the device may choose any order of its own frames, so every sequence that the block can observe is still reached through the delay toward the block. A version with a one-frame FIFO toward the device had explored 26.7 million states when it was stopped at the 300 s limit, without a verdict.
- Frames from the device keep their order within a stream but not between streams. This adds orders and removes none.
- An IU or packet is taken at the USB port in the step that offers it. Read Ready goes with the first data-in packet and Write Ready with the first grant.
- The device sets the last flag of WREQ exactly when its requests reach the command's length, and a write leaves the order when that flag has arrived and every requested packet has been sent.
- In the cycle model a stream is eligible only if its grant from the current registers is nonzero, and the round-robin pointer moves on every pick, including a dropped zero grant.

Zero grants do occur in the cycle model and are dropped. A stream can be eligible from the previous cycle's registers and find its slots above the reserve taken by another stream's grant, or find that the head write changed. The drop is therefore needed in the RTL and is not only a safeguard.

Results
-------

The numbers below are from one run of ``scripts/run_model.sh`` on each model file, with Rumur v2025.02.02, gcc 12.4.0 and four threads on the shared 15-core build machine. Run times change with the machine's load.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time (s)
   * - messages
     - no error found
     - 15,763,958
     - 102,848,686
     - 276
   * - scheduler
     - no error found
     - 4,709,100
     - 43,107,171
     - 152

Every cover point was reached, which shows that the hazardous cases are in the state space.

.. list-table::
   :header-rows: 1

   * - Cover point
     - Model
     - Hits
   * - STATUS answering the CMD dropped while aborting
     - messages
     - 3,945,854
   * - early STATUS with data-out primes outstanding
     - messages
     - 887,082
   * - read STATUS while data is still staged
     - messages
     - 1,101,948
   * - a later write holds slots while the head write waits for its request
     - messages
     - 200,160
   * - a read is credited while a later write's data waits and the device serves the read first
     - messages
     - 13,608
   * - zero grant dropped
     - scheduler
     - 2,572,737
   * - reserve holds free slots back from a later stream
     - scheduler
     - 1,564,272
   * - read reserve holds a free slot back from a later write
     - scheduler
     - 310,680

Counterexamples
---------------

Neither model found a counterexample to the rules as the interface states them. To show that each rule is needed, it was removed from a copy of the model and the copy was checked again. Each copy failed as listed, and each trace is the basis of the bench test that the rule needs.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Result (states, trace steps)
     - Trace
     - Bench test
   * - head-write reserve (message model)
     - deadlock (3,905,421 states, 26 steps)
     - three writes are queued. The device asks each for two packets, and the two later writes are granted first and fill the pool. The head write gets no slot, and the later writes cannot send.
     - three queued writes of 32 packets with the device asking the later writes first, 16 packets at a time. Every write completes and SLOTS returns to 32.
   * - head-write reserve (cycle model)
     - liveness failed (7,688,628 states, 16 steps)
     - the two later writes hold 5 of the 8 slots, so the head write can hold at most 3 and never reaches its cap of 4
     - the same test as above
   * - read reserve (message model)
     - deadlock (2,096,058 states, 16 steps)
     - a read, the head write and a later write are sent. The device asks the later write for two packets, which are staged, offers two packets on the read and serves the read first. The read's grant is 0, and the device asks for no write data.
     - a head write that the device leaves without WREQ, a later write of 16 packets staged behind it, and a read of 2 packets that the device serves first. The read completes, then both writes.
   * - read reserve (cycle model)
     - "a read with need is granted credit" failed (5,109,366 states, 19 steps)
     - traffic stops while a later write still needs slots. The pick grants it up to 4 of the 8, and from then on the head write's reserve covers every free slot, so the reader is never granted again.
     - the same test as above
   * - headroom term ``CAP - held``
     - "no stream above the cap" failed (655 states, 7 steps)
     - a write is granted 2 slots and, after its next request, 3 more, so it holds 5
     - one stream asking for 40 packets with 32 slots free. No prime carries more than 16 packets and the stream never holds more than 16.
   * - pick masked out of the next eligibility
     - "stream granted twice on stale state" failed (736 states, 6 steps)
     - one stream's request is granted, and its stale eligibility bit picks it again in the next cycle
     - the same test, with an assertion that a stream granted in one cycle is not picked in the next
   * - a write leaves the order on its STATUS
     - deadlock (2,935 states, 7 steps)
     - the device answers a write with STATUS and no WREQ. The write stays the head write and never ends.
     - a status-only write and a write ended after part of its data, each followed by a write that must complete
   * - STATUS returns a read's empty granted slots
     - deadlock (14,712 states, 10 steps)
     - a read is credited one packet and the device returns STATUS with no data. The slot is never filled or returned, and the Sense IU waits for it.
     - a read credited 4 packets, ended by the device after 2. SLOTS returns to 32 and the Sense IU follows the 2 data-in packets.
   * - Sense IU of a read after its last data-in packet
     - "Sense IU ahead of read data" failed (9,377 states, 17 steps)
     - both packets of a read are staged when STATUS arrives, and the Sense IU leaves first
     - a read ended by the device while data-in is busy with another stream, checking the IU order on the pipes
   * - a write keeps its tag until its primed packets have arrived
     - "tag ends with primed packets outstanding" failed (5,780 states, 9 steps)
     - a write is primed for one packet, the link goes down before the packet arrives, and the Sense IU is sent at once
     - a write primed for several packets, ended by early STATUS and by link-down before the host sends them. The Sense IU follows the last packet, and the tag is then reused with data checked.
   * - a STATUS with bit 17 low is dropped while aborting
     - "ABORT answer for a stream that is not aborting" failed (2,083 states, 8 steps)
     - the device sends STATUS for a write as the host sends ABORT TASK. The block closes the stream on that STATUS, and the ABORT's answer then arrives for a closed stream.
     - ABORT TASK crossing the device's STATUS for the same command, then reuse of the tag. Exactly one Response IU and no Sense IU are sent.
   * - ABORT frame to the device
     - "tag reused while the device may still answer it" failed (159 states, 7 steps)
     - ABORT TASK ends an active write at once, and the host reuses the tag while the device still holds the command
     - ABORT TASK in mid-transfer, then reuse of the tag. The device model receives ABORT before the new CMD.
   * - device drops its commands on link-down
     - "tag reused while the device may still answer it" failed (760 states, 8 steps)
     - the link goes down after a read's CMD, the read ends with CHECK CONDITION, and the tag is reused while the device still holds the read
     - link-down in mid-transfer, then reuse of the tag, with a device model that drops its commands
