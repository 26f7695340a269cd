# Changelog

## 1.11 (commit 4433ad0, run release-14)

The schedule trim's first round also moves the crossbar's four latest registers to an earlier leaf: on release 1.10's routed layout the crossbar comes within 15 ps of its offset at both corners (release 1.10: 1 and 3 of 256 registers outside), and the schedule table counts 3 group-corner misses (5). One core-side macro pin still misses at the slow corner (bank 7 low, 15.6 ps late) and 4 at the fast one; the credit loop has 70 and 0 of 1,036 registers outside 15 ps, up to +20.1 ps. The schedule still misses (signoff/pending). `clk_core` is unchanged at 322.1 and 55.4 ps at the slow corner; setup is +25.0 ps and hold +8.1 ps.

### Flow
- `flow/trim_edits.tcl`: `u_tx_read.data` bits 116, 99, 107 and 111 leave `clkbuf_driver_19`'s leaves 204 and 205 for leaf 206; only the three leaf nets are routed again.

### Documents
- Trials trim-6 and trim-7 (runs/trim-6.rst): the same move with a dummy load on the register root net, which made every register 11.8 to 13.7 ps later and is not kept. Run release-14 (runs/release-14.rst).

## 1.10 (commit 1afc41b, run release-13)

The schedule trim, a stage after the ECO, brings the skew schedule closer to its offsets on release 1.9's routed layout: 1 and 4 core-side macro pins outside 15 ps at the slow and fast corners (release 1.9: 2 and 4), the crossbar 1 and 3 of 256 registers (15 and 20), the credit loop 70 and 0 of 1,036 up to +20.1 ps (61 and 6 up to +29.1 ps), 5 group-corner misses (7). The schedule still misses (signoff/pending). `clk_core` is unchanged at 322.1 and 55.4 ps at the slow corner; setup is +25.0 ps and hold +8.1 ps.

### Flow
- `make trim` (`flow/trim_rounds.sh`, `flow/trim.tcl`, `flow/trim_edits.tcl`) runs between the ECO and the final stage. Its first round takes the tree stage's dummy loads off four level-5 clock nets, moves two crossbar leaves to an earlier level-5 buffer, puts an SLVT buffer ahead of the emulator receive FIFO's read-clock tap, and clones scheduler entry 4's gate `u_icg_5` for its far registers. Later rounds put delay buffers ahead of the hold endpoints that `flow/eco_hold.tcl` lists and buffer signal pins over the slew limit, until sign-off's slack and electrical checks hold the ECO's margin.
- A clock net that the trim routes again keeps the tree's layers and loses the trunk rule: with twice the spacing on M4 to M7 the router took such nets down to M3 (trial trim-2's probe).
- `scripts/cell_mix.tcl` counts the trim's delay buffers among the cells added for hold.

### Documents
- Integration notes, Skew schedule: the table, its reasons and the register means are those of the committed schedule table.
- Trials trim-2 to trim-4 (runs/trim-2.rst) and run release-13 (runs/release-13.rst).

## 1.9 (commit 28d2b5b, run release-12)

The ECO's clock-slew repair mended, on release 1.8's RTL and detailed route: `clk_core` is back within 350 ps of insertion delay and 80 ps of spread at both corners (322.1 and 55.4 ps at the slow corner, against 379.8 and 113.3 ps in release 1.8). The skew schedule still misses (signoff/pending).

### Flow
- `flow/eco.tcl` repairs a clock net's slew with a clock buffer of the leaf split's kind (`BUFx8_ASAP7_75t_SL`), with only registers behind it, and no longer sizes a clock driver as a signal driver.
- A clock pin on a leaf that a split or gate clone of the same round has changed is left to that change; the next round judges it on its own extraction. No leaf takes a second buffer behind a split.
- A leaf split that the tree stage hung below a clock gate gives way to a clone of the gate beside its registers, which keeps them at the gate's depth: the credit loop's latest register comes at +29.1 ps at the slow corner, against +45.0 ps.
- `flow/eco_schedule.tcl` has two switches, off in the flow: a guard on the macro pins' estimates and gate clones for late gated registers (trial late-gates-1, runs/late-gates-1.rst).

### Documents
- Interface, Slots and credit: no head write is named only in a cycle in which a write enters an empty order or the head write leaves it.
- Model check, Decisions: an ABORT TASK for a stream whose STATUS has arrived follows Interface, Aborts.
- `scripts/paths_excerpt.py` writes a run's worst setup and hold paths from sign-off's timing reports.

## 1.8 (commit 08b47cc, run release-11)

The RTL mended in eight places where the block broke its interface under legal input, each with a test in the main testbench that fails on release 1.7's RTL, and the block laid out again from synthesis on the specification's outline of 169.56 x 254.34 um (run release-11, built twice, equal at every stage). Run release-10, whose outline followed the cell area, failed sign-off on the die area alone. Setup is +22.4 ps and hold +4.2 ps. `clk_core` misses its insertion and spread targets at the slow corner (379.8 and 113.3 ps), because the ECO's slew step clocks four registers through two LVT buffers, and the skew schedule misses as before (README, Status; signoff/pending). The interface and plan close their open cases and state what the RTL does. The hold-buffer figure now counts every cell that the flow adds for hold: 3.36%.

### RTL
- A command counts as sent from the cycle in which its CMD frame's last word is handed on. An ABORT TASK or USB reset in the cycle before `command_sent` reaches the entry sends an ABORT frame, and a link down in that cycle ends the command with the link-down Sense IU. In release 1.7 the first two ended the stream while the frame went to the device, and the third left the command with neither its Sense IU nor a new CMD frame.
- An ABORT TASK for a stream whose STATUS has arrived, or whose command the link ended, sends no ABORT frame, releases the stream's staged packets, drops its Sense IU and answers after the drains. A second ABORT TASK for a task that is being aborted waits in the command pipe until the task is idle.
- A data-in packet that a USB reset meets on its way from staging to the USB crossing is not counted, so the stream's abort ends.
- A Command IU's beats are not stored while its tag's command from the cycle before is still landing in the scheduler, so a refused IU no longer writes over the stored command.
- Write order and CMD order are kept as age matrices, so write data and CMD frames keep the order in which their commands were stored at any distance in 8-bit sequence numbers.
- An APB access that `rst_apb_n` meets in its access phase completes with `apb_pslverr`, and a core register write is sent to the core only at the edge that completes its access.
- The first prime of a Read Ready or Write Ready IU waits until the core sees that IU at the head of the status crossing, so it is never offered before its IU stands offered on `usb_sts_`.
- A later write leaves one slot above the head write's reserve to the reads, so a device that serves a read before asking for the head write's data is granted credit.

### Verification
- The main testbench has a phase for each of the eight cases, inside the existing twelve runs. Each was seen to fail on release 1.7's RTL and passes on the mended RTL.
- The message and cycle models follow the read reserve, and both check that a read with need is granted credit. The old rule fails that property in both (doc/model_check.rst).
- `formal/sender_frames.sby` proves its frame claims on a sender of four streams, because the command order's age matrix left the 17-stream proof undecided after 900 s.

### Sign-off configuration
- The crossing list names each FIFO's merged Gray-and-count register as the mended RTL's synthesis names it (`read_pointer[2]` of the data-in descriptor, prime and command FIFOs). Without it sign-off's crossings check fails on release-10's database with three unlisted crossings and three entries that match nothing.

### Checks
- `scripts/cell_mix.tcl` counts the resizer's hold buffers, the ECO's delay buffers before listed hold endpoints and the root delay chains for shift-mode port hold. Release 1.7's database reads 3.49% (308.7 um2), where the resizer's buffers alone gave 3.22%.

### Flow
- `flow/floorplan.tcl` solves the outline's width for 53% utilization and holds it at 169.56 um, so the die is the specification's 169.56 x 254.34 um; the mended netlist starts at 54.3% (runs die-cap-1 and release-11). Release-10's outline, 171.72 x 257.58 um, failed sign-off's die area goal.

### Open
- See the README's Status section and signoff/pending.

## 1.7 (commit 06e1d12, run release-9)

The flow of release 1.6 with one change in the ECO, built from release-8's detailed route in build v10 and again in build v10b from the detailed route of s9, a clean build of release 1.6, equal at every stage, the GDS included (run release-9). `clk_core`'s latest register comes at 313.0 ps with 52.7 ps of skew at the slow corner, against 336.5 and 76.2 ps, and setup is +27.1 ps against +23.7. The skew schedule is as in 1.6: 0 / 6 macro pins, the credit loop 72 / 9 registers, 4 group-corner misses (README, Status; signoff/pending). Release 1.6 was built again from a clean clone with an empty build folder at its commit by `make signoff THREADS=6` as one command (build s9), equal to its release build at every stage (runs/release-8.rst).

### Flow
- The far sinks of a gated leaf, more than 35 um from the gate, take a clone of the gate set at their centroid, as registers over the clock-slew limit do. The leaf split hung them on a buffer below the gate, and in release 1.6 it put scheduler entry 2's four far registers 23.4 ps after every other core register.

### Tried and not kept
- The early macro branch routed again on the upper layers in an ECO: with the clock layers set to M6-M7 the incremental global route gave its nets their old layers, and at 0.16 um on M6 and M7 they took detours onto M3 and the far pins came 15 to 20 ps later (run branch-wire-1).
- Leaf drivers planned with 5 loads to spare instead of 3 (63 drivers against 49): before the ECO the credit loop had 128 / 48 registers outside 15 ps against 65 / 7, and the register spread grew by 17 ps (run tree-spare-1).

### Open
- See the README's Status section and signoff/pending.

## 1.6 (commit e53c8d4, run release-8)

The flow of release 1.5 with more edits in the ECO's schedule step, built from release-7's detailed route in build v8 and again in build v8b from the detailed route of s8, a clean build of release 1.5, equal at every stage, the GDS included (run release-8). `make signoff THREADS=6` at e53c8d4 in v8 ended its sign-off in SIGNOFF PASS with 30 checks, and `signoff run signoff/uasp.toml --release` at e53c8d4 in v8b in SIGNOFF PASS with 30 checks. The project's clock report and schedule table still fail on the skew schedule, now 0 / 6 macro pins and 4 group-corner misses against 1 / 11 and 6 (README, Status; signoff/pending). Release 1.5 was built again from a clean clone with an empty build folder at its commit by `make signoff THREADS=6` as one command (build s8), equal to its release build at every stage (runs/release-7.rst).

### Flow
- The ECO's schedule step times a late far macro pin's tap at `BUFx12f` and `BUFx16f` once swapped, alone and with the tap a level higher, and keeps the best that `better_change` finds: fewer misses at the two corners, or as many with the worst error 2 ps smaller, and no corner that was within 15 ps taken outside it.
- The macro pins that `trim_late_macros` took delay buffers from, which that step judges at the slow corner alone, are judged again at both corners on their arrivals less the buffers' delay, and may take a larger tap.
- A macro pin behind delay buffers that is early at a corner may take one SLVT buffer more ahead of its tap, the cell of four whose own timed delay leaves it within 15 ps at both corners (the USB ingress high write clock, -0.6 / -21.9 ps in release 1.5, now +14.0 / -12.9 ps).
- The step runs the search again after each swapped master: in release 1.5 a sized driver read +0.0 ps, so no size was ever kept.

### Tried and not kept
- Sizing the late entry gates (`ICGx5` to `ICGx6p67DC`) and giving late leaf drivers a feed of their own beside their feeder: the round's route took the feeders' nets again, one of them onto M2 and M3, the gates at its far end came 11 to 17 ps later, the larger gates took 10 ps of setup at their enables, and the credit loop's latest register came at +28.5 ps against +25.1 (run sched-eco-2).
- Keeping the wires of the clock nets of the cells beside changed cells in the ECO: 25 of 359 such nets kept theirs, and the credit loop after round 1 was the same as without it (run clock-keep-1, runs/clock-keep-1.patch).

### Open
- See the README's Status section and signoff/pending.

## 1.5 (commit 89ca9db, run release-7)

The flow of release 1.4 with a schedule step in the ECO, built from a clean clone with an empty build folder (r7) and again from release-6's detailed route (vc), equal at every stage (run release-7). `make signoff THREADS=6` at 89ca9db in r7 ended its sign-off in SIGNOFF PASS with 30 checks, and `signoff run signoff/uasp.toml --release` at 89ca9db in vc in SIGNOFF PASS with 30 checks; the project's clock report and schedule table still fail on the skew schedule, now 1 / 11 macro pins and 6 group-corner misses against 8 / 12 and 9 (README, Status; signoff/pending).

### Flow
- The ECO's first round judges every scheduled sink at both corners on sign-off's extraction of the detailed route (`flow/eco_schedule.tcl`). A late macro clock pin with no delay buffer left keeps its tap, and the tap takes its clock from the net ahead of the buffer that fed it, for the far pins the branch's last leg ahead of their group buffer; a group buffer left with no load goes. A pin with a delay buffer loses one where that brings it within 15 ps at more corners. A leaf driver whose crossbar registers come early takes a delay buffer ahead of its clock input, kept only where its own delay leaves fewer registers outside 15 ps. Hold endpoints on a moved sink have their listed slack moved by the edit's fast-corner change. Later rounds move no clock pin.
- The scheduled register groups (crossbar, credit loop) are defined once, in `flow/register_groups.tcl`, for the ECO and the schedule table.

### Tried and not kept
- Taking a far pin's tap out, so that it hangs on its group buffer's net: 7 of the 8 pins came out at 74 to 140 ps of clock-pin slew at the typical corner and hold fell to -27.0 ps (run sched-eco-1).
- Hanging a late credit-loop gate a level higher: four gates came up to 19.8 ps early and the loop's misses at the slow corner went from 60 to 122 (run sched-eco-1).
- Moving a tap in a later ECO round: a tap moved 98 µm onto the leg ahead left 117 macro inputs 7.8 ps short of hold (run release-7, first build).
- A non-default rule that makes M4 and M5 dearer than M6 and M7 for the early branch's nets: global routing kept their vertical runs on M5, and the far pins came later at the tree stage (run sched-branch, attempt 4, runs/sched-branch-4.patch).

### Open
- See the README's Status section and signoff/pending.

## 1.4 (commit e808e41, run release-6)

The flow of run release-5 with three changes to the ECO and one to the tree stage's order, built twice on 6 threads, once from a clean clone with an empty build folder, equal at every stage (run release-6). `signoff run signoff/uasp.toml --release` at e808e41 ended in SIGNOFF PASS with 30 checks; the project's clock report and schedule table fail on the skew schedule (signoff/pending), and `make signoff` as one command was not run at the release commit (README, Status).

### Flow
- The ECO gives a register whose clock pin has more than 55 ps of slew at the typical corner, in sign-off's timing table of the round's input, a clock gate of its own beside it, with the gate's clock, enable and test-enable nets; the gate's other registers that lie nearer to it than to the old gate go along (release-5's one pin over the 60 ps limit, 68.0 ps, had been there before the ECO). The new gate's net is named apart from the gate, since a net named like an instance lost its parasitics in sign-off's timing (STA-1652).
- Another ECO round follows while a register clock pin is over 55 ps at the typical corner in either mode (`flow/eco_verdict.py` reads sign-off's timing tables of both modes and fails on a missing or unparsed one) or while the round's route left router markers (build vb's first round left 157 after a DRT-1231 retry).
- The tree stage takes the leaf drivers in the order of their instance names rather than of their database handles, whose text spells memory addresses.
- The ECO's documented DRT-1231 handling now says what it does: the nets of the cell and its row neighbours lose their wires first, up to three times, before the whole block is routed again.

### Tried and not kept
- Three other starts for the early macro branch, judged at the tree stage (run sched-branch, runs/sched-branch-1.patch to -3.patch): fed from the port net, a second start beside the register root, and a start buffer for each group. Each left the far macro pins later than the branch of release-5.

### Carried from release-5 (not released)
- Supply pins on M7 over the macros only, 42 shapes a net at 8.1 µm within each macro, which the drop-in top joins from M8 straps (runs supply-1, supply-2, release-5).
- The scheduler's clock gates cloned per cluster and hung on the leaf drivers; leaf drivers planned with three loads to spare; `BUFx24` legs on the early macro branch (runs tree-exp-4, tree-exp-5, release-5).
- A clock gate of its own for every register more than 25 µm from its gate clone, tried in the ECO (run eco-gates-1, runs/eco-gates-1.patch), is not in the flow; the step above moves only the registers over 55 ps.

### Open
- See the README's Status section and signoff/pending.

## 1.3 (commit 55c1a7d)

A database that the release commit builds from an empty build folder, judged by `make signoff` there (run release-4), with complete shift-mode views.

### Flow
- Every stage writes a fingerprint of its database beside it and in its log (cells, area, checksums of the placements, supply wires and signal wires, the stage's setup and hold slack, and the host), and `make compare-builds OTHER=...` names the first stage at which two builds differ. The stage hash includes the thread count. Two builds of release 1.2's stage inputs from empty build folders on this machine equalled route-23 at every stage (run rebuild-1).
- The ECO runs in rounds on sign-off's own extraction until every setup and hold slack holds 3 ps in both modes at every corner, for at most three rounds (`flow/eco_rounds.sh`).
- The ECO sizes x1 drivers whose output slew exceeds 150 ps on setup paths within 50 ps to x2 of the same threshold voltage. The worst path of route-23 (`u_loop.grant[4]` to `u_pool.busy[29]`) had an `INVx1` at 253 ps (run credit-loop-1).
- The GDS headers carry a fixed date (2000-01-01), so a rebuild of the same layout gives the same checksum.
- Shift-mode sessions (the tree stage's shift hold repair, the ECO's hold lists, the views and the views check) read the clock gates' Liberty with the condition that sign-off also blanks, so the registers behind the scheduler's gates keep their clock in shift mode.

### Hand-off
- The shift-mode views time every port: `scan_in[10]`, `[11]`, `[14]`, `[15]`, `scan_out[9]`, `[10]`, `[11]`, `[14]`, `[15]`, the 128 `usb_cmd_data` and 4 `usb_cmd_bytes` inputs had no shift arcs before (run views-4). The views check fails on a port that is timed flat but not in the view.
- The schedule table judges every group at both corners, and its credit loop group holds all 1,013 registers of the loop, the pool included (run credit-loop-1).
- `make pictures` draws the supply straps and pins.

### Tried and not released
- M7 supply pins over the macros only (runs supply-1 and supply-2), kept as runs/supply-1.patch.
- The core's clock gates cloned per cluster and hung on the register tree's leaf drivers (run tree-exp-4), kept as runs/tree-exp-4.patch.

### Open at release
- See the README's release section.

## 1.2 (commit 1a9c1c3)

Run route-23's database again, judged by `make signoff` at the release commit (run release-3): SIGNOFF PASS with 30 checks, and the same two of the project's own checks failed (the skew schedule at the fast corner and the drop-in top's supply join).

### Verification
- Mutant 0 is proved equivalent in its context (run mutants-4). `formal/tx_stray` shows by a split 1-induction with a ghost count per FIFO slot that no word without the frame flag reaches the transmit port's head between frames while the link is up, given a contract for the frame sender. `formal/sender_frames` shows that the frame sender keeps that contract, and `formal/rx_relock` that the receive link stays down for at least 130 cycles after a drop. Each file has reach or control tasks that must fail.
- `make signoff` runs the proofs with `-j$(THREADS)`.

### Flow
- `make views` is a stage of its own, built again only when the final database, its scripts, constraints, sign-off configuration or RUN change.
- `make tree-estimate` reads either corner (`TREE_CORNER`).

### Tried and not released
- M7 supply straps added after the tree, so that placement and the tree stay route-23's (run route-24): the core's latest register still came 12.8 ps later before the ECO, the staging macros' clock pins of bank pairs 1, 2, 3, 6 and 7 came 10 to 25 ps later, and the ECO's route stopped at 6,710 markers among the hold buffers before those macros' inputs.
- Repeaters every 50 µm on the early macro branch's legs (run tree-exp-3): the far pins came 10 to 20 ps earlier at the fast corner at the tree stage, but the gate delay loop moved the earliest or latest core register by up to 18 ps.

### Open at release
- The supply connection at a top and the skew schedule at the fast corner: see the README's release section.

## 1.1 (commit ccad563)

Run route-23's database, judged by `make signoff` at the release commit (run release-2): SIGNOFF PASS with 30 checks, and two of the project's own checks failed (the skew schedule at the fast corner and the drop-in top's supply join).

### Implementation
- `clk_core` and `rst_core_n` are 0.024 µm wide on M5 tracks, M5's minimum, where they were 0.048 µm, a width that M5's width table does not list and that a top's minimum-width wire could not meet.
- The ECO's retry for a pin without an access point (DRT-1231) also serves its marker route.

### Hand-off
- `make signoff` builds the views from its own extraction of the final database before sign-off, and sign-off compares the committed views with them ([[rebuilt]] in signoff/views.toml).
- Timing views at the typical corner as well, and the views check at all three corners.
- The abstract leaves the supply pins clear of its cover on their own layer, and the drop-in top joins M8 straps to them and runs `check_power_grid`. On the released database this step fails, because the supply pins are M6 straps under the M7 cover (open).
- `scripts/clock_chains.tcl` traces each macro clock pin's path stage by stage at one corner (run schedule-corners-1), which corrected the cause given for the fast-corner schedule misses.

### Verification
- A second bench, `staging_pins_tb`, watches the staging macros' pins and catches mutant 21 (run mutants-3). It runs as an extra bench, which a release does not count.

### Tried and not released
- M7 supply straps with the supply pins on M7 (run route-22): a top's M8 grid reached them and the block signed off, but the core tree missed its insertion delay (365.9 ps) and skew (84.3 ps) targets at the slow corner.

### Open at release
- The supply connection at a top, the skew schedule at the fast corner and mutant 0: see the README's release section.

## 1.0 (commit 28006b4)

The first release of the block `uasp`, signed off in run route-20.

### Design
- RTL at `STREAMS` = 17, frozen at 0758ba5: the four UAS pipes, the 32 KB staging buffer of sixteen 256x64 macros in eight bank pairs, the stream scheduler with its credit loop, the resequencer, the command and status stores, and the emulator receive and transmit ports.
- Outline 169.56 x 254.34 µm with the 30 x 30 µm PLL keep-out at the south-west corner, fixed at RTL freeze.

### Implementation
- Flow from synthesis to GDS in OpenROAD-flow-scripts on ASAP7, with the scan swap and stitching (16 chains), the flow's own clock tree stages, the skew schedule for the macro clock pins, interface root delays for shift-mode port hold, and a scripted ECO on sign-off's parasitics of the routed block.
- Core clock tree: a trunk of two repeated stages from the port to the register root, and a balanced tree of the flow's own above the 32 leaf drivers (runs tree-exp-2 and route-20). clk_core meets its insertion delay (345.9 ps) and skew (61.4 ps) at the slow corner and at the fast one (252.0 and 45.2 ps).
- Strip-side macro clock pins are tapped a level above their nearest leaf buffer and padded at the tree stage.
- The ECO retries a detailed route that stops on a pin without an access point (DRT-1231) after taking the wires off the nets around it.

### Hand-off
- Views per mode and corner with early and late arcs that carry the 5% derate, a standalone SDC per mode for the top, a LEF abstract with the keep-out notch free (`make views`), the drop-in check at a one-instance top with a placeholder PLL (`make views-check`, `make drop-in`), and the skew schedule table (`make schedule-table`).
- Integration notes in doc/integration.rst.

### Verification
- Equivalence proofs for two mutants that no test can catch (`make formal`, run mutants-2).

### Open at release
- The skew schedule at the fast corner (17 of 30 macro clock pins off by more than 15 ps), in signoff/pending.
- See the README's release section for the full list.
