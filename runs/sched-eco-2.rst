sched-eco-2: larger taps, a corner delay, sized entry gates and feeds, one round on release-7's detailed route
==========================================================================================================

Run sched-eco-2 tried the ECO's schedule step at ca22f8b on release-7's detailed route. Build vx was a copy of build r7's folder, so that every stage up to ``7_1_droute`` is release-7's byte for byte; ``make signoff THREADS=6 RUN=sched-eco-2`` there ran the ECO from the detailed route. Its first round was routed (no router marker) and extracted by sign-off; the second round was stopped, and the step was changed (50930ef and 6faf96d, run release-8). The figures below are ``scripts/schedule_table.tcl`` on the first round's ``7_route.odb`` with sign-off's extraction of it (``eco_signoff_r2``), run on 3 threads in a scratch folder (build ve), sign-off's own report of that extraction, and a scratch script that read the arrivals at each load of four clock nets and the wire of each net by layer on that database and on release-7's final one (not committed). Build vx's folder was removed afterwards; the ECO's decisions are those of a dry run of ca22f8b on the same database and parasitics (``ECO_DRY=1``, 3 threads), and the logs cited are that dry run's.

Why these edits
---------------

Traced on release-7's final database with sign-off's extraction (a scratch script, one corner a session):

- A far macro pin's offset shrinks from the slow corner to the fast one with the cells that make it. Bank pair 7 high reads -38.1 ps at the slow corner and -24.3 ps at the fast one; its path from the port buffer spends 171 ps in cells and 76 ps in wire at the slow corner and 107 and 76 ps at the fast one, and the register mean's path has a like share of wire. With the wire alike on both sides, the offset scales with the cells' delay ratio (about 0.64), so an SLVT path meets -55 +/- 15 ps at both corners only if it lies between -70 and about -62.5 ps at the slow corner, or if wire comes out of it. The far tap's own stage, a ``BUFx8`` driving the macro's 25 fF clock pin from a degraded slew, took 43.9 ps at the slow corner and 25.5 at the fast one.
- The USB ingress high write clock runs through six LVT delay buffers (19 ps each at the slow corner, 10 at the fast), whose delay shrinks more from the slow corner to the fast one (0.54) than the USB domain's mean (0.60), so it reads -0.6 ps at the slow corner and -21.9 ps at the fast one.
- The late credit-loop registers sit behind entry gates (``ICGx5``) of 10 to 21 registers, each gate 42 to 50 ps from clock to output, fed by a level-5 buffer (``BUFx16f``) that drives 13 or 14 gates and a dummy load over up to 25 µm.

The step, as tried
------------------

- Each far tap (``BUFx8``) was timed at ``BUFx12f`` and ``BUFx16f`` once swapped, with the nets keeping their parasitics, alone and with the tap a level higher; all 8 took ``BUFx12f`` (-10.6 to -11.5 ps at the slow corner, -5.0 to -5.7 at the fast, as timed) and the tap a level higher, as in release-7.
- The USB ingress high write clock took an SLVT ``BUFx3`` ahead of its tap, the cell among four whose own delay (15.0 / 8.0 ps) left it within 15 ps at both corners as timed.
- A leaf driver with late credit-loop registers was timed one drive up once swapped. The search had not run again after a swap in release-7's step, so there each size read +0.0 ps and none was kept; here it ran again, and 13 entry gates went from ``ICGx5`` to ``ICGx6p67DC``.
- A late leaf driver that no size mended took its clock from a buffer of its own, the feeder's cell, beside its feeder and driven from the feeder's input: 3 feeds (one crossbar leaf, one credit-loop leaf, entry 9's gate 5).

Result of the first round
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - release-7 (final)
     - sched-eco-2, first round
   * - Staging and FIFO macro pins outside 15 ps, slow / fast
     - 1 / 11
     - 0 / 7 (bank pairs 2 high +15.6, 3 low +19.3, 6 high +18.8, 7 high +29.6, 7 low +27.8 ps; the emulator receive and transmit FIFOs' core-side clocks +17.8 and +19.7 ps)
   * - Far pins, change against release-7, slow / fast
     - 
     - -7.7 to -11.4 / -1.1 to -5.5 ps; bank pair 7 -7.9 and -7.7 / -1.1 ps
   * - USB ingress high write clock against 0 ps, slow / fast
     - -0.6 / -21.9 ps
     - +14.1 / -12.9 ps
   * - Credit loop, registers outside 15 ps, slow / fast
     - 61 / 11 (latest +25.1 ps)
     - 40 / 7 (latest +28.5 ps, entry 11's ``in_order``)
   * - Crossbar, registers outside 15 ps
     - 0 / 0
     - 0 / 0
   * - Schedule table, group-corner misses
     - 6
     - 4 (staging banks and core-side FIFOs at the fast corner, the credit loop at both)
   * - Setup, slow corner (sign-off)
     - +28.2 ps
     - +17.9 ps, ``din_seen[4]`` to the enable of entry 8's gate 3 (sized); +24.5 ps to entry 4's gate 4
   * - Hold, fast corner (sign-off)
     - +8.0 ps (after round 2)
     - -2.5 ps on one scan path in the pipe unit, as after release-7's round 1; another round would follow

The far pins, tap sized and lifted, came 8.5 to 11.4 ps earlier than in release-7 at the slow corner and 3.6 to 5.5 ps at the fast one, within 3 ps of the taps' timed gain; bank pair 7 came 7.7 to 7.9 ps earlier at the slow corner and only 1.1 ps at the fast one. The sized gates and the feeds did not: the round's route took their feeders' nets again (every net of a cell that the ECO changes, and of the cells beside it, loses its wires), and ``clknet_5_3_0_clk_core_regs`` came back with 17.0 µm on M2 and 17.2 µm on M3 against 0.6 and 1.7 µm, and 6.5 µm on M6 against 24.3 µm. Its wire delay to the far end rose from 19.7 to 30.4 ps at the slow corner, and the gates there (entry 11's gate 6, entry 10's gate 3, a gate clone) came 11 to 17 ps later than in release-7, although two of them were sized. The larger gates also need more setup at their enables, so the loop's setup slack fell by 10 ps.

What changed after it
---------------------

- 50930ef: the macro pins that ``trim_late_macros`` took delay buffers from, which that step judges at the slow corner alone, are judged again at both corners and may take a larger tap; no size or lift may take a corner that was within 15 ps outside it.
- 6faf96d: no late leaf driver is sized or given a feed of its own; the macro edits stay.

The fast corner's far pins stay open: what is left (bank pair 7 about 28 ps late, bank pair 3 low, bank pair 6 high and the emulator FIFOs 18 to 20 ps) needs wire out of the far path, not cells, and the late entries need an edit that does not route their feeders' nets again.
