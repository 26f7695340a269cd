release-8: larger far taps, trimmed pins judged at both corners and a corner delay for the strip-side clock
==========================================================================================================

Run release-8 builds release-7's flow with three more edits in the ECO's schedule step (``flow/eco_schedule.tcl``, first round only), all outside the RTL, the floorplan, the grid, the placement and the tree stage:

- ca22f8b: a far tap that moves a level higher is timed at ``BUFx12f`` and ``BUFx16f`` once swapped, alone and with the move; a macro pin behind delay buffers that is early at a corner may take one SLVT buffer more, the cell of four whose own timed delay leaves it within 15 ps at both corners; the search runs again after a swapped master (without it a swap read +0.0 ps). The late-driver edits tried in the same commit (run sched-eco-2) were taken out at 6faf96d.
- 50930ef: the pins that ``trim_late_macros`` took delay buffers from, judged there at the slow corner alone, are judged again at both corners on their arrivals less the buffers' delay and may take a larger tap; no size or move may take a corner that was within 15 ps outside it.
- 6faf96d: no late leaf driver is sized or given a feed of its own.
- c63ea57: the views of this run (``VIEWS_RUN := release-8``); e53c8d4: its sign-off record.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - v8
     - a copy of build r7's folder (release-7), whose stages up to the detailed route are release-7's; at 6faf96d ``make gds THREADS=6 RUN=release-8`` ran the ECO and the stages after it, then ``make views``; moved to c63ea57 for ``signoff run --record`` and to e53c8d4 for ``make signoff THREADS=6``
     - this record
   * - s8
     - a clean clone at 89ca9db (release 1.5) with an empty build folder, ``make signoff THREADS=6`` as one command (below, and runs/release-7.rst)
     - every stage equal to r7's up to the GDS, so release-8's detailed route is the one that a clean build of these stage inputs makes
   * - v8b
     - a copy of build s8's folder; at e53c8d4 ``make gds THREADS=6`` ran the ECO and the stages after it, then ``make views``, then ``signoff run --release``
     - every stage equal to v8's, the GDS included (sha256 9ae0de65173c7cadd9d61a3243edc01037ca67cbbcd55af501c165a9c0d5a320, dated 2000-01-01), and its views byte for byte, the SPEF files without their ``*DATE`` line (runs/release-8-compare.txt)

Stage times of v8 (s): the ECO 2,301 (two rounds), final and GDS about 60, views about 1,000.

The ECO
-------

Before the ECO, on sign-off's extraction of the detailed route: as in release-6 and release-7 (setup +1.8 ps, hold -7.3 ps).

Round 1, as logged in ``7_2_eco.log``: ``trim_late_macros`` took 9 delay buffers out, as before. The 8 far pins (bank pairs 3 low, 5, 6 low and 7, both emulator FIFOs' core-side clocks), +28.7 to +33.0 ps late at the slow corner and +40.1 to +43.4 at the fast one, each took ``BUFx12f`` for its tap (timed -10.6 to -11.5 ps at slow and -5.0 to -5.7 at fast) and the tap a level higher (estimated -20.8 to -28.0 and -11.1 to -16.1 ps). Of the 9 pins that lost delay buffers, judged again on their arrivals less those buffers, bank pairs 1 low, 2 high and 2 low and the command and status stores took ``BUFx12f`` (-5.5 to -6.0 ps at slow, -3.2 to -3.5 at fast); bank pair 6 high (-5.4 / +19.6 ps) kept its tap, since a larger one would have taken its slow corner outside 15 ps. The USB ingress high write clock (-0.6 / -16.9 ps against its zero offset) took an SLVT ``BUFx3`` ahead of its tap (15.0 / 8.0 ps timed; ``BUFx2``, ``BUFx4`` and ``BUFx4f`` read 16.4 / 8.6, 21.6 / 12.2 and 15.1 / 8.0 ps). Bank pair 4 lost a delay buffer each, and 7 crossbar leaves took a delay buffer, as in release-7. 458 cells were added, resized or moved and 870 nets routed again, with no router marker. Sign-off's check of round 1: setup +26.7 ps, hold -2.5 ps at the fast corner (the pipe unit's ``sts_stream[11]`` to ``sts_data[0]`` scan input, as in release-7's first round), and 55.6 ps of clock-pin slew at the typical corner on entry 4's ``sequence_number[4]``.

Round 2 moved no clock pin by the schedule step; its slew step gave 6 registers of entry 4's gate 4 a gate of their own beside them, and it put hold buffers before the listed endpoints (31 cells, 84 nets, no router marker). Sign-off's check of it passed at the 3 ps margin.

Schedule
--------

``scripts/schedule_table.tcl`` (``make views``) on sign-off's extraction of v8's final database:

.. list-table::
   :header-rows: 1

   * - Item
     - release-7
     - release-8
   * - Macro pins outside 15 ps, slow / fast
     - 1 / 11
     - 0 / 6
   * - Far pins against -55 ps, slow
     - -52.1 to -38.1 ps
     - -61.5 to -45.1 ps
   * - The same, fast
     - -38.3 to -24.3 ps
     - -41.9 to -24.6 ps (bank pairs 3 low -34.9, 7 high -24.6 and 7 low -26.4; the emulator FIFOs -36.9 and -35.0)
   * - Bank pair 6 high, slow / fast
     - -50.5 / -35.6 ps
     - -50.4 / -35.5 ps
   * - USB ingress high write clock against 0 ps, slow / fast
     - -0.6 / -21.9 ps
     - +14.0 / -12.9 ps
   * - Crossbar registers outside 15 ps, slow / fast
     - 0 / 0
     - 0 / 0
   * - Credit loop registers outside 15 ps, slow / fast
     - 61 / 11 (latest +25.1 ps)
     - 71 / 9 (latest +28.0 ps)
   * - Credit loop, setup into / out of the entries, slow
     - 41.1 / 50.2 ps
     - 23.7 / 29.2 ps
   * - Schedule table, group-corner misses
     - 6
     - 4 (staging banks and core-side FIFOs at the fast corner, the credit loop at both)

Against release-7 the far pins came 8.3 to 10.5 ps earlier at the slow corner and 2.9 to 4.7 ps at the fast one, within 2.5 ps of their larger taps' timed gain; bank pair 7's came 7.0 and 6.7 ps earlier at the slow corner and 0.3 ps at the fast one (in run sched-eco-2, 7.9 and 7.7 ps and 1.1 ps). The credit loop came later although the step did not touch it. Its gates' level-5 net ``clknet_5_3_0_clk_core_regs`` came back from round 1's route with 11.4 µm on M6 and 32.4 µm on M4 against 24.3 and 20.2 µm in release-7, and entry 11's, entry 10's and entry 9's latest registers came 2.4 to 3.3 ps later: the ECO's clock-slew step of round 1 puts a gate clone (``eco_gate_1``) on that net, as it did in release-7, so the net is routed again, and this time its route came out with less M6. A trial that kept the wires of the clock nets of the cells beside changed cells (run clock-keep-1: build v9, a copy of r7's folder, the ECO at c63ea57 with runs/clock-keep-1.patch, 6 threads, stopped in round 2; not in the flow) spared 25 of the 359 such nets and gave the same credit loop after round 1, 59 / 9 registers outside 15 ps with the latest at +28.1 ps, as v8's round 1: the neighbour rule is not what moved the loop.

Sign-off
--------

``signoff run signoff/uasp.toml --record`` at c63ea57 in v8: SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and record not applicable (the run wrote the record, runs/signoff.csv, committed at e53c8d4). ``make signoff THREADS=6`` at e53c8d4 in v8 found every stage and the views up to date by content; its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them, ``clocks`` (worst clock-pin slew 46.1 ps at the typical corner, ``g_entry[5].need[3]``), ``slack`` (setup +23.7 ps, ``g_entry[5].state[2]`` to ``g_entry[14].need[1]``; hold +8.0 ps at the fast corner in both modes, bank pair 7's ``write_data[52]`` to its ``u_low`` macro; runs/release-8-paths.txt), ``ir`` (1.93% on VDD, 1.96% on VSS, fed only at the M7 pins), ``drc``, ``lvs``, ``routing``, ``equiv`` and ``coverage`` (97.5% of lines, 96.5% of branches); frozen, antenna, levels and faults not applicable. Figures: 61,637 standard cells after routing, 8,834.9 µm², 124.1 mW. ``signoff run signoff/uasp.toml --release`` at e53c8d4 in v8b, after its ``make views``: SIGNOFF PASS, 30 checks, in 1,644 s.

Own checks
----------

Run by ``make signoff THREADS=6`` at e53c8d4 in v8, after its sign-off: the cell mix (SLVT 8.4%, 5,189 of 61,637 cells; hold buffers 3.22%, 284.7 of 8,834.9 µm²; the keep-out empty), all 16 scan chains, the four-state run and the six proof files of ``make formal`` pass. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps, the worst 1.26 ps, setup of ``emu_rx_data[3]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS over the 42 pin shapes of each, the PLL in the notch, clk_core routed in 3.51 µm and rst_core_n in 22.24 µm, no router marker). The clock report passes at the slow corner (``clk_core`` 260.3 / 284.9 / 336.5 ps, skew 76.2 ps, trunk 115.9 ps, no scheduled sink outside 15 ps) and fails at the fast corner on the schedule alone (188.3 / 207.8 / 240.2 ps, skew 51.8 ps, 6 macro pins outside 15 ps); the schedule table fails with 4 group-corner misses, so ``make signoff`` ended with status 2.

Build s9: ``make signoff`` from an empty build folder at the release commit
---------------------------------------------------------------------------

In the session after release 1.6, build s9 was a clean clone at e53c8d4 (release 1.6) with an empty build folder (``build`` a link to a new folder under ``/var/cache``), and ``make signoff THREADS=6`` ran there as one command, from 23:49 to 03:27 UTC, 218 minutes in all. It shared the machine with trial runs for most of that time, so its stages took longer than s8's (the detailed route stage 1,785 s, the ECO's two rounds 3,087 s, the views 1,541 s, sign-off's ``rtl`` check 1,961 s). Every stage equals build v8's, from the synthesized netlist to the GDS (sha256 9ae0de65..., ``make compare-builds``, runs/release-8-s9-compare.txt), and the 17 committed views equal v8's byte for byte, with the SPEF files equal without their ``*DATE`` line.

Its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them. Its own checks gave what v8's gave. The cell mix (SLVT 8.4%, hold buffers 3.22%, the keep-out empty), the 16 chains, the four-state run, the six proof files, the views check (1,624 func and 1,629 shift checks a corner within 5 ps) and the drop-in top (2,088 / 2,232 V7 cuts) pass. The clock report passes at the slow corner and fails at the fast one on the schedule, and the schedule table fails with 4 group-corner misses, so ``make signoff`` ended with status 2. This is the test of the release commit that release 1.6's record had not run.

Open after this run
-------------------

- The fast corner: 6 core-side pins 18.1 to 30.4 ps late (bank pairs 3 low, 6 high and 7, both emulator FIFOs' core-side clocks). An offset made of SLVT cells shrinks with them; wire out of the far path, not more cells, would keep it.
- The credit loop: 71 / 9 registers outside 15 ps, up to 28.0 ps late, behind the scheduler's gate clones; the level-5 net of entries 9 to 11, routed again for the slew step's gate clone, came back slower, and that cost the loop about 3 ps here.
- Bank pair 6 high: 19.5 ps late at the fast corner; a larger tap would take its slow corner outside 15 ps.
- Release 1.6's commit has since been built as one command from an empty build folder (build s9, above).

Noticed, left alone
-------------------

- The views' top-level model constraints (``build/uasp/views/model/block_*.sdc``, not committed) carry a date line and list the four macro derate lines in another order from one build to the next; sorted, v8b's equal v8's.
- ``duplicates`` finds that the trimmed-pin pass in ``flow/eco_schedule.tcl`` repeats eight lines of the untrimmed-pin loop (the pin's clock, its domain's mean and its offset); they were not folded, since that file is an input of the ECO stage and the release's database was built from it as it stands.
- The ECO reads the fast corner in a session with both corners loaded and the schedule table in a session of its own; they differ by up to about 5 ps on some pins (USB ingress high write clock: -16.9 ps in the ECO before its buffer, against -21.9 ps in release-7's table).
