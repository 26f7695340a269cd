Design review
=============

The architecture was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Findings 1 to 12 come from that review. Findings 13 to 18 come from a second review of the specification and Interface. Findings 19 to 23 come from reading release 1.2 as a top-level owner would receive it, and finding 24 from reading run release-5; their last column follows the runs since, up to run release-9. Severity is high where data, liveness or a target breaks, and medium where a port contract or a budget is at risk.

The last column names the test or run that covers each finding. At commit 481c85e every bench run named here passed, and at f27aeb3 both models passed. Bench runs are ``+test=NAME`` with the case named, ``make model`` runs the Murphi models, and the clock-tree figures come from ``scripts/clock_report.tcl`` on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 1
     - One stream asks for 40 packets with 32 free. The eligibility for the next cycle predates the first grant of 16, so the stream is granted 16 more, or a zero prime is sent.
     - high
     - Grant ``min(16 - held, free, need)``. Eligibility masked by the last pick and by a nonzero free count after the grant. Zero grants dropped. 6-bit free count.
     - ``make model`` (cycle model), ``+test=ordering`` case ``long_stream``
   * - 2
     - Writes W1 to W3 of 32 packets, the device asking 16 at a time. W3 takes the slots that W1 frees, and W2 and W3 hold all 32 behind W1, which gets none.
     - high
     - The head write keeps a reserve of ``16 - held(head)``. Other streams are granted only above it.
     - ``make model`` (message model), ``+test=ordering`` case ``three_writes``
   * - 3
     - The device ends W1 with status only, or after 8 of 16 packets. W2 waits for W1's data forever.
     - high
     - A write leaves the order on its STATUS, on its abort, or once its last requested packet has been sent.
     - ``make model``, ``+test=ordering`` cases ``status_only`` and ``partial_write``
   * - 4
     - A data-out beat has 149 bits and the paired FIFO 128. With two writes primed, a packet lands in the other stream's slot, and a 512-byte write never starts.
     - high
     - A 4-entry descriptor FIFO (stream, byte count) beside each paired FIFO. A staging port starts a packet on a descriptor.
     - ``+test=ordering`` cases ``reverse`` and ``short_packets``
   * - 5
     - A read credited 4 slots gets 2 packets and then CHECK CONDITION while data-in is busy. The Sense IU leaves first and two slots are never returned.
     - high
     - Sense IU only after the stream's staged data has left. STATUS returns the stream's empty granted slots.
     - ``make model``, ``+test=early_status`` case ``read_while_data_in_busy``
   * - 6
     - ``rst_usb_n`` during a read of tag 3. The slots come back but the device still holds the command, and a new command on tag 3 receives its frames.
     - high
     - ABORT frame answered by STATUS. The stream takes no new command and drops RDATA until then, and leaves the write order. The device drops its commands on link down.
     - ``make model``, ``+test=abort`` cases ``task_read``, ``task_write``, ``usb_reset`` and ``link_down``
   * - 7
     - ``rst_core_n`` in beat 20 of a data-in packet. ``valid`` falls without ``last`` and the controller joins the next stream's beats to the open packet.
     - high
     - The USB side takes a core reset only between packets. An outbound packet ends with ``last`` on its next beat, an inbound one is dropped up to its ``last``.
     - ``+test=reset_core`` cases ``data_in_beat_N`` and ``sense_beat_N``
   * - 8
     - A stream entry's clock gate is enabled only by a pick that is itself in reset, so the entry keeps a random held count.
     - high
     - ``clock_gate`` held open while its domain's reset is asserted.
     - ``+test=reset_all``; ``scripts/four_state.sh``, in which no control output is unknown after reset (0758ba5)
   * - 9
     - Firmware reads LINK during a core reset. ``apb_pready`` stays low for the whole reset, or the read returns stale data.
     - medium
     - The APB side of the handshake is held in reset by the synchronized core reset. Core-register accesses complete at once with ``apb_pslverr`` and zero data.
     - ``+test=reset_core``, accesses during and after each core reset
   * - 10
     - A balanced core tree arrives at about 250 ps. Making the SRAM pins 60 ps early by delaying all other sinks puts the flops near 350 ps and the late skew edge near 390 ps.
     - high
     - 130 ps trunk and 120 ps tree. Early sinks by structure, late ones by leaf delay of at most +60 ps.
     - ``scripts/clock_report.tcl`` on sign-off's parasitics of the final layout, runs release-2 and release-3 (route-23's database): the core registers arrive from 284.0 to 345.7 ps at the slow corner (mean 303.6 ps, skew 61.6 ps) and from 206.4 to 251.9 ps at the fast one (skew 45.5 ps), with the trunk at 127.3 ps, so the budget is met with 4.3 ps to the insertion limit. The early macro pins are made by structure as planned, all within 15 ps of their offset at the slow corner, but 15 core-side pins miss at the fast corner (-39.8 to -23.9 ps against -55 ps): the early branch's long net keeps its delay at the fast corner while the tree's cells lose a quarter of theirs, and only pins with three delay buffers keep their lead (run schedule-corners-1). Repeaters on the branch's long legs closed most of that gap at the tree stage, but moved the gated registers (run tree-exp-3), and M7 supply straps cost the tree 12.8 ps at its latest register (runs route-22 and route-24).
   * - 11
     - With a fixed rotation (data-in on pair ``(t + 2) mod 8``), a read of slot 5 ready at ``t = 4`` waits until ``t = 11`` and reaches the FIFO after 12 cycles. Packets start up to 71 cycles apart.
     - high
     - A USB port claims phase ``(s - t0) mod 8`` when its packet starts. Emulator ports use pairs that no streaming port owns.
     - ``tests/staging``, ``+test=workload`` (``FIGURE packet_cycles``, goal 64)
   * - 12
     - The macro hold inputs were counted as 3,400 instead of 2,183, and the 426 on the USB and emulator trees, which the schedule does not move, need hold cells.
     - medium
     - 1,757 core-tree inputs rely on the early SRAM clock. The 426 others get about 850 hold cells within the 10% budget.
     - ``scripts/cell_mix.tcl`` on run route-6: hold buffers 6.34% of standard-cell area (clk_core 4.43%, since the macro pins are not as early as scheduled; clk_usb 1.22%)
   * - 13
     - A write's early STATUS frees its slots while the controller is still primed for more of its packets, which then land in slots granted to another stream.
     - high
     - Slots and tag are kept until every primed packet has arrived and been dropped, and the Sense IU waits until then. The ports have no prime cancel.
     - ``make model``, ``+test=early_status`` case ``write_with_primes_out``, ``+test=ordering`` case ``status_with_primes_out``
   * - 14
     - The STATUS of an aborted command arrives after the ABORT and is taken for its answer, reopening the tag while the answer is still on the link.
     - high
     - STATUS bit 17 marks the ABORT's answer. The stream stays closed until it arrives, and a STATUS for the command after the ABORT is dropped.
     - ``make model``, ``+test=abort`` case ``status_crossing``
   * - 15
     - The Sense IU of a read is sent while the stream's last packet is still in the data-in FIFO, overtaking it on the USB side.
     - high
     - Sense IU only after the final ``usb_din_`` beat of the stream's last packet has been accepted.
     - ``+test=early_status`` case ``sense_after_final_beat``
   * - 16
     - After a reset at one end of the link, the other end cannot tell training from idle words and stays up, sending frames to a receiver that is not locked.
     - high
     - TRAIN headers carrying the local lock state among the PRBS words. A TRAIN while up takes the link down at the far end. Frames start only when both ends are locked.
     - ``+test=reset_each`` case ``emu_rx_idle_link``, ``+test=link`` case ``far_end_loses_lock``
   * - 17
     - The controller pauses a data-in packet for longer than the core reset. The core side leaves reset while the USB side is still closing the packet, and the pointers disagree.
     - high
     - The core side of each USB crossing stays in reset until the USB side acknowledges that it closed the packet and reset its pointers. The data-in done count reads zero until then, so the packet that the USB side closes is not counted by the freshly reset scheduler.
     - ``+test=reset_core`` cases ``data_in_beat_N_paused``, ``command_paused`` and ``data_out_paused``, tests/usb
   * - 18
     - The receive and transmit ports address one single-port bank pair in the same cycle.
     - high
     - The receive port goes first and the transmit port retries in the next cycle.
     - ``tests/staging``, ``+test=mixed``
   * - 19
     - A build of release 1.2's stage inputs from an empty build folder on another machine of the project's kind does not reproduce route-23: hold fails by 2.2 ps at the fast corner after the ECO, and the GDS checksum cannot be matched because the GDS carries its write date.
     - high
     - Each stage writes a fingerprint (cells, area, checksums of placement and wires, slack, host) and ``make compare-builds`` names the first stage at which two builds differ. The ECO runs in rounds on sign-off's extraction until setup and hold hold 3 ps at every mode and corner. The GDS dates are fixed.
     - Run rebuild-1: two builds from empty folders on this machine equal route-23 at every stage, GDS included once dated. Run release-4: two builds of the release commit from empty folders compared stage by stage. The departure on the other machine is not located (no second host). Run release-5: builds c2 and c3 equal up to the tree's repair, and the tree stage made again by ``make`` in another folder two hours later equal to c4's (run rp); a tree stage run outside ``make`` on the same placed database differed twice, and the leaf drivers were sorted by their database handles (run tree-exp-5). Run release-6: the leaf drivers are taken by name, and build r6b, from a clean clone with an empty build folder, equals build vb at every stage from the synthesized netlist to the GDS (df375085...), its views byte for byte (runs/release-6-compare.txt). Run release-7, build s8: ``make signoff THREADS=6`` as one command in a clean clone at release 1.5's commit with an empty build folder equals build r7 at every stage, GDS included, and ends its sign-off in SIGNOFF PASS with 30 checks (runs/release-7-s8-compare.txt).
   * - 20
     - The supply pins are the M6 straps under the block's M7 signal routing, so a top's M8 grid cannot reach them (PDN-0006).
     - high
     - M7 straps over the macros only, built before placement, so that the channels, spine and bands keep their M7 tracks for the clock nets that moved in route-24. A top's M8 straps stand at most 16 µm apart.
     - Run supply-1 (tree stage; 2.1% of drop estimated), run supply-2 (routed) and run release-5: on the routed block the drop-in top joins all 42 pin shapes of each net from M8 straps at 10.8 µm (2,088 and 2,232 V7 cuts, no router marker), and sign-off's drop, fed only at the pins, is 1.92% (VDD) and 1.95% (VSS). Closed at the head; release-5 is not signed off for another reason (finding 22).
   * - 21
     - The shift-mode views give no timing arc at nine scan ports, and the views check left them out of its comparison.
     - high
     - The views, the views check and the flow's shift-mode sessions read the clock gates' Liberty with the condition that sign-off blanks, so the registers behind the scheduler's gates keep their clock. The views check fails on a port timed flat but not in the view.
     - Run views-4 (the nine ports and 132 more now have arcs; the check seen failing on the old views) run release-4 (views rebuilt and committed) and run release-5 (views rebuilt, 1,629 shift checks a corner within 5 ps at every corner).
   * - 22
     - The core tree's latest register comes 4 to 6 ps inside the 350 ps limit, which leaves no room for supply straps, repeaters on the schedule's branch or the spread between builds.
     - medium
     - The scheduler's gates cloned per cluster and hung on the register tree's leaf drivers, so a gated register lies as deep as an ungated one; leaf drivers planned with room to spare, so that no leaf goes to a far driver.
     - Run tree-exp-4 and run tree-exp-5 (tree stage), and run release-5 on the routed block with the M7 pins: 336.5 ps and 75.1 ps of skew at the slow corner, 240.3 and 49.7 ps at the fast one, within both limits with 13.5 ps of room, short of the 20 ps aimed at. The clusters left one register 33 µm from its gate clone, with 68.0 ps of clock-pin slew at the typical corner, so sign-off fails on release-5; the ECO step of run eco-gates-1 (a gate of its own for each register more than 25 µm from its gate) brought it to 45.8 ps with sign-off's clocks, slack and electrical checks passing, but clocked the moved registers up to 61 ps late (clk_core 350.0 ps and 88.6 ps of skew at the slow corner), so it is not in the flow. Run release-6: the ECO gives only a register over 55 ps at the typical corner a gate of its own beside it (58.3 ps before the ECO, on the same register), and another round follows while such a pin is left; the worst clock-pin slew is 46.0 ps, sign-off passes (29 checks, ``signoff run --record``), and ``clk_core`` comes at 331.4 ps latest with 70.4 ps of skew at the slow corner (18.6 ps of room) and 235.7 and 45.7 ps at the fast one. Run release-9: the ECO's leaf split had hung four far registers of scheduler entry 2 on a buffer below their gate, 23.4 ps after every other core register (336.5 ps in release-8); on a clone of their gate they come at about the mean, and ``clk_core`` comes at 313.0 ps latest with 52.7 ps of skew at the slow corner (37.0 ps of room) and 230.8 and 42.4 ps at the fast one. Closed.
   * - 23
     - The worst setup path, in the credit loop from ``u_loop.grant[4]`` to ``u_pool.busy[29]``, has skew against it and an ``INVx1`` at a 253 ps slew, and the schedule table's loop group leaves out the pool.
     - medium
     - The loop group takes all 1,013 registers of the loop, pool included, and the schedule table judges every group at both corners. The ECO sizes x1 drivers over 150 ps of slew on setup paths within 50 ps. Zero offset is kept for the loop, with each part's slack given on both sides.
     - Run credit-loop-1 (the loop's parts and slack, +84.3 ps on that path with the inverter sized, estimate), run rebuild-1 (ECO with sizing, +28.5 ps worst setup, now outside the loop), run release-4, and run release-5 (60 of the loop's 1,013 registers outside 15 ps at the slow corner, against 340; the loop's worst setup slack 31.0 ps out of the entries; 8 x1 drivers sized by the ECO). Run sched-eco-1: four late entry gates hung a level higher came up to 19.8 ps early and the loop's misses rose to 122, so the ECO does not move them. Run release-7: 61 registers outside 15 ps at the slow corner and 11 at the fast one, the loop's worst setup slack 41.1 ps into the entries. Run sched-eco-2: the late entry gates sized up and three late leaf drivers given a feed of their own; the round's route took their feeders' nets again onto M2 and M3, the gates at the far end came 11 to 17 ps later and setup fell by 10 ps, so neither is kept. Run release-8: 71 registers outside 15 ps at the slow corner and 9 at the fast one, up to 28.0 ps late, since the level-5 net that carries the ECO's gate clone for a slew pin was routed again with less M6; the loop's worst setup slack 23.7 ps into the entries (sign-off's worst path, +23.7 ps, runs between two entries). On release-8's final database the latest entries sit at the far ends of two south-band level-5 nets of 86 and 97 µm, whose wire to their gate clones takes 14 to 22 ps. The loop's spread stays open (signoff/pending, skew_schedule).
   * - 24
     - On run release-5's routed block 8 of the 30 macro clock pins (the far bank pairs and the emulator FIFOs' core-side clocks) come 18 to 36 ps late of their -55 ps offset at the slow corner with no delay buffer that the ECO could take out, and more at the fast corner.
     - medium
     - Traced cell by cell, the early branch's arrivals at the tree stage agree with sign-off's within 3 ps, and the register mean moves 27.1 ps earlier from the tree stage to sign-off's extraction, so the far path needs about 35 ps more lead than its five stages give. The ECO's first round, on sign-off's extraction of the detailed route, moves a late pin with no delay buffer left to the level ahead: its tap takes its clock from the branch leg ahead of its group buffer (``flow/eco_schedule.tcl``).
     - Run sched-branch: three other starts for the branch (from the port net, a second start beside the register root, a start buffer for each group) each left the far pins later at the tree stage, and a routing rule that makes M4 and M5 dearer for the branch (attempt 4) left its runs on M5. Run release-6: 8 pins at the slow corner (23.0 to 29.8 ps late) and 12 at the fast one. Run sched-eco-1: with the tap taken out the pins read up to 140.5 ps of clock-pin slew. Run release-7: 1 pin at the slow corner (16.9 ps late) and 11 at the fast one (up to 30.7 ps late), since a tap moved up gains about half as much at the fast corner. Run release-8: the far taps sized up as well as moved, the pins that lost delay buffers judged again at both corners, and an SLVT buffer ahead of the USB ingress high write clock's tap: no pin at the slow corner and 6 at the fast one (18.1 to 30.4 ps late); an offset made of SLVT cells shrinks with them, so a far pin meets both corners only between about -70 and -62.5 ps at the slow corner or with wire taken out of its path. Run branch-wire-1: the branch routed again in an ECO kept its layers under a clock layer range of M6-M7, and at 0.16 µm on M6 and M7 it took detours onto M3 and the far pins came 15 to 20 ps later. Open in signoff/pending (skew_schedule).
