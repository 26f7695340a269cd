release-10: the mended RTL laid out from synthesis
==================================================

Release 1.7's RTL broke its interface in eight cases under legal input at the ports (CHANGELOG, Unreleased). Each was mended at its cause, each has a phase in the main testbench that fails on release 1.7's RTL (ea39c8d) and passes on the mended RTL, and the block was laid out again from synthesis by the unchanged flow, as one build from an empty folder.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Cause in release 1.7
     - Mend
     - Phase, and its failure on ea39c8d
   * - ABORT TASK, USB reset or link down in the cycle after a CMD frame is handed on
     - ``command_sent_valid`` comes a cycle after ``command_done``, and in that cycle the sender no longer reported the command busy while the entry was still queued, so the entry took an abort or USB reset as for a command never sent, and went active on a link that was already down
     - the sender's busy flag covers the cycle of ``command_sent_valid``; a queued entry that sees ``command_sent`` with the link-down pulse ends with the link-down Sense IU
     - ``abort`` (ABORT TASK 0 to 20 cycles after the Command IU): "CMD frame for tag 8 sequence 41 after its command ended at the host"; ``reset_each`` (USB reset 2 to 8 cycles after it, one clk_usb cycle stretched in half core periods at three core phases): "the CMD frame of tag 2 reached the device and no ABORT frame followed in 20 us"; ``link`` (the far end loses lock so that the link-down reaches the core at 13 points around the hand-on, tags 10 and 4): "tag 10 after the link went down did not finish"
   * - ABORT TASK of a stream whose STATUS has arrived or whose command the link ended, and a second ABORT TASK
     - the scheduler took an abort only for a queued or active stream and the parser answered any other at once, and an ending stream had no abort branch
     - an ending stream whose Sense IU is not yet handed on takes the abort, sends no ABORT frame, releases its staged packets, drops the Sense IU and answers after the drains; any other abort of a busy stream waits in the parser until the stream is idle
     - ``early_status``: "Sense IU on tag 3, which has no command"; alone, the data-in, data-out and second-abort cases fail with "Response 0x00 ... offered with 0 of 1 primed data-in packets sent", "completed with primed packets not yet sent" and "completed before the device answered the ABORT"
   * - USB reset while a read packet moves from staging to the data-in crossing
     - the entry cleared ``din_count`` on the one-cycle reset pulse, and the packet pushed after it was counted but never retired by the flushed crossing
     - the push is not counted while the USB side is in reset
     - ``reset_all`` (USB reset 0 to 160 ns after the second RDATA frame): "unexpected Response 0x0a on tag 4"
   * - a refused IU right behind an accepted Command IU on the same tag
     - the store decision read the tag's idle flag, which stays high for the cycle after the earlier IU was accepted
     - beat 0 is also refused while the previous cycle's command is for the same tag
     - ``errors``: "CMD frame on tag 1 carries the Command IU that was refused"
   * - write order and CMD order across the 8-bit sequence wrap
     - both matched 8-bit sequence numbers against a pointer that stopped at the next number
     - both orders are kept as age matrices over the streams; the CMD frame carries the stream's own 8-bit number
     - ``ordering``: "writes 255 apart did not finish"; alone, the CMD-order phase fires the sender's ``one_command`` assertion
   * - an APB access that ``rst_apb_n`` meets in its access phase
     - only an access in its setup phase was completed during the reset
     - any access not yet complete ends with ``apb_pslverr``, and a core register write is sent to the core only at the edge that completes its access
     - ``registers``: "apb_pready low 83 cycles into an access that rst_apb_n met"
   * - the head write's reserve against reads
     - later writes' staged data could fill every slot above the reserve, so a read had none while the device served it before the head write
     - a later write leaves one slot above the head write's reserve to the reads
     - ``workload``: "read tag 3 credited 0 of 2 packets in 20 us while write tag 2's 16 packets wait behind head write tag 1"
   * - Read Ready and Write Ready on a stalled status pipe
     - the first prime went a fixed 8 core cycles after its Ready IU entered the status crossing
     - the prime waits until the core sees the Ready IU at the head of the status crossing, then the 8 cycles
     - ``mixed`` (both seeds): "first data-in prime of tag 7 offered before its Read Ready"

The message and cycle models follow the read reserve and check that a read with need is granted credit. With the old rule the message model deadlocks in 16 steps and the cycle model violates that property (doc/model_check.rst).

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - b1
     - a clean clone at 4ddf0d4 with an empty build folder; ``make gds THREADS=6``, then ``make views`` after the checkout moved to f4942a7 (``VIEWS_RUN := release-10``) and a5cb940, which change no stage input; ``signoff run --record`` at 8b82acc (its record was not committed, since the run failed)
     - this record

The build took 192 minutes to its views beside other runs: synthesis 139 s, placement 392 s, the tree 605 s and its repair 245 s, global route 604 s, detailed route 2,366 s, the ECO 5,786 s in two rounds, and the views 1,033 s. No second build was run.

Synthesis gives 59,262 cells against release 1.7's 55,579 and 21,471.0 against 21,030.3 µm² with the macros, mostly for the two 17 x 17 age matrices (``u_stream_scheduler.u_order.older`` and ``u_resequencer.u_sender.queued_older``, about 630 registers). The placed database reads setup +14.5 ps on ideal clocks (release 1.7: -0.5 ps), and the repaired tree +27.2 ps (+32.9 ps).

The ECO
-------

Round 1 made the schedule step's edits (4 far taps a level higher, 18 taps sized up, an SLVT buffer ahead of an early tap, 4 delay buffers on leaf drivers) and put delay buffers before the listed hold endpoints. Its detailed route stopped once on a flop's scan-enable pin without an access point (DRT-1231), and the retry, with the wires of the 11 nets beside that pin taken out, left 77 router markers (shorts and spacing on M2 to M6, some with the supply rails) that neither of the two marker rounds cleared. Sign-off's check of round 1 found hold 4.5 ps short at the fast corner on 8 endpoints (``u_din_read.data[79]`` to the scan input of ``data[113]``), so round 2 followed. Its route left no marker and met the 3 ps margin in both modes at every corner.

Results
-------

On sign-off's extraction of each final database (``scripts/clock_report.tcl``, ``scripts/schedule_table.tcl``, ``scripts/cell_mix.tcl`` and sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-9
     - release-10
   * - ``clk_core`` at the slow corner, earliest / mean / latest, ps
     - 260.4 / 284.9 / 313.0
     - 265.2 / 286.9 / 314.9
   * - ``clk_core`` skew, slow / fast, ps
     - 52.7 / 42.4
     - 49.7 / 35.9
   * - ``clk_core`` latest at the fast corner, ps
     - 230.8
     - 227.1
   * - Setup / hold slack, ps
     - +27.1 / +8.1
     - +28.6 / +6.8
   * - Macro pins outside 15 ps, slow / fast
     - 0 / 6
     - 0 / 8
   * - Credit loop registers outside 15 ps, slow / fast
     - 72 / 9 of 1,013 (latest +28.0 ps)
     - 100 / 14 of 1,036 (latest +28.0 ps)
   * - Crossbar registers outside 15 ps, slow / fast
     - 0 / 0
     - 19 / 1
   * - Schedule table, group-corner misses
     - 4
     - 6
   * - Cells after routing and standard-cell area, µm²
     - 61,634 and 8,834.8
     - 66,030 and 9,414.8
   * - Cells added for hold, share of standard-cell area
     - 3.49% (308.7 µm²; reported as 3.22% when only the resizer's buffers were counted)
     - 3.51% (330.5 µm²: resizer 286.0, ECO 43.3, root delay chains 1.2)

The credit loop gained 23 registers in its pick part (the loop's copies of the write flags and the later writes' free count). Its worst setup across the pick state is 31.3 ps, and into the entries' clock gates 75.6 ps. The schedule is judged here as in release 1.7, and no closure work was done on this layout: the misses come from the causes that runs release-7 to release-9 found (the far path's wire at the fast corner, gate clones at the far ends of long level-5 nets), on a new placement and tree.

The cell mix's hold count was seen to fail on a bad input: with its limit set to 3% in a scratch copy of the script, release 1.7's database (build s10) read 3.49% and failed.

Sign-off
--------

``signoff run signoff/uasp.toml --record`` at 8b82acc in b1 ended in SIGNOFF FAIL after 3,023 s: 28 checks passed, ``goals`` failed on the die area alone, and frozen, antenna, levels, faults and record were not applicable. The die is 44,232 µm² against at most 43,126 µm² (release 1.7: 43,125.9 µm²). ``flow/floorplan.tcl`` sizes the outline from the synthesized cell area at 53% utilization, 1.5 times as tall as wide in 1.08 µm steps, and the mended RTL's 441 µm² more of synthesized area (the two age matrices) took the width one step, to 171.72 x 257.58 µm. Holding the outline at the limit, or keeping one triangle of each age matrix, needs a new layout, which this run did not make. Its record (runs/signoff.csv) was not committed, so the record stays release 1.7's.

A first try of the same run at 9b599e5 failed ``crossings`` as well: synthesis of the mended RTL names the merged Gray-and-count register of three FIFOs ``read_pointer[2]`` where release 1.7 had ``write_pointer[2]``, so three crossings were unlisted and three entries matched nothing. 8b82acc names them as synthesized (``signoff run --only crossings``: 8 of 8), and ``signoff/uasp.toml`` is one of the ECO's stage inputs, so ``make gds`` at that commit makes the ECO and the stages after it again from b1's detailed route.

The checks that passed include ``rebuilt`` (17 of 17 committed views equal to those built), ``slack`` (setup +28.6 ps, ``g_entry[3].in_order`` to ``u_pool.head_first[1]``; hold +6.8 ps at the fast corner in both modes, ``u_iu_queue.entry[0][16]`` to ``entry[2][18]``; runs/release-10-paths.txt), ``clocks`` (worst clock-pin slew 45.6 ps at the typical corner, ``g_entry[14].abort_frame_due``), ``ir`` (1.61% on VDD, 1.52% on VSS, fed only at the M7 pins), ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim``, ``bench``, ``coverage`` and ``mutants`` (26 of 30 by the design's own bench, 20 of 20 in control logic). Figures: 59,238 synthesized cells as sign-off counts them, 9,414.8 µm² of standard cells, 125.4 mW.

Own checks
----------

Run in b1 on the final database: the cell mix (SLVT 7.9%, 5,225 of 66,030 cells; cells added for hold 3.51%; the keep-out empty), all 16 scan chains, the four-state run and the six proof files pass. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps, the worst 4.31 ps, setup of ``usb_dout_stream[0]`` at the slow corner in both modes), and so does the drop-in top (2,646 V7 cuts on VDD and 2,502 on VSS over the 42 pin shapes of each, no router marker). The clock report passes at the slow corner and fails at the fast one on the schedule alone, and the schedule table fails with 6 group-corner misses. ``.ci/run`` passed from a clean clone with an empty HOME at 0b05b44 in 1,693 s on 9 cores beside this build.

Open after this run
-------------------

- The die area: 44,232 µm² against 43,126 µm² (above). Sign-off fails on it.
- The skew schedule, worse than release 1.7's: 8 core-side macro pins late at the fast corner, the credit loop 100 / 14 and the crossbar 19 / 1 registers outside 15 ps.
- No second build of this run, and no ``make signoff`` as one command.

Weaknesses found
----------------

- A second ABORT TASK for a task being aborted holds every IU behind it in the command pipe until the task is idle, at the latest until the ABORT's answer, a link down or a USB reset.
- The USB-reset mend of a data-in packet on its way to the crossing assumes that the packet's push lands within the reset. A packet takes at most about 80 core cycles and the shortest USB reset about 92, so this holds at the stated clocks.
- The prime's wait for its Ready IU relies on ``clk_usb`` being slower than ``clk_core``, so that the core sees the status read pointer move by at most one a cycle; the RTL asserts it (``ready_head_known``).
- A core register write now takes two handshakes, and ``apb_irq`` falls about 3 ``clk_apb`` cycles later after an ERR clear.
- The link run's lock-loss sweep places the link-down by synchronizer depths read from the RTL, and only the ea39c8d failure shows that it covers the race; its write case (tag 4) and the USB-reset, data-out and 256 / 129-302 cases behind an earlier failure in the same phase were not shown failing on their own.
- ``formal/sender_frames.sby`` proves its frame claims on a sender of four streams.
- The message model takes 276 s of its 300 s limit.
- ``make views`` in b1 gave a views check whose worst difference, 4.31 ps, is near the 5 ps bar (1.27 ps in release 1.7).
