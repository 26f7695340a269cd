trim-1: named clock edits on release-12's routed database (a trial)
===================================================================

A trial of a schedule trim: a stage after the ECO that makes named clock edits on its routed, filled database, routes the changed nets again and then mends hold in further rounds, as the ECO's rounds do. runs/trim-1.patch holds it and applies to c098512: ``flow/trim_edits.tcl`` (the edits), ``flow/trim.tcl`` (a round), ``flow/trim_rounds.sh`` (the rounds, each judged by sign-off's ``slack`` and ``electrical`` checks as after the ECO), a ``trim`` stage between ``eco`` and ``final`` in the Makefile, and ``scripts/trim_estimate.tcl``, the placement estimate that chose the edits. It is not in the flow.

The trial ran ``make trim final gds THREADS=6`` at c098512 with the patch applied, in a copy of run release-12's build e1, whose stages up to the ECO were up to date by content. The first extraction took 3 minutes and round 1 21 minutes (6 clock edits, 25 cells added, resized or moved, 78 nets routed again, no router marker left). The stage was stopped in round 2's hold repair once round 1's schedule table was read.

The edits
---------

Each was chosen on ``scripts/trim_estimate.tcl``: sign-off's arrivals on release-12's final database plus the change that ``estimate_parasitics -placement`` gives from before the edits to after them.

- Crossbar: ``clkbuf_5_24_0`` (the latest crossbar registers, +18.3 to +21.6 ps) from ``clkbuf_top_2_7``'s net to ``clkbuf_top_2_8``'s, 28 um away; leaf drivers ``clkbuf_leaf_173`` and ``clkbuf_leaf_171`` from BUFx16f to BUFx12f. Estimate: crossbar latest +12.7 ps, no miss. Other forms estimated worse: moving ``clkbuf_5_25_0`` too, or both buffers onto a BUFx24 of their own, put ``clkbuf_top_2_8``'s crossbar registers at +15.9 and +16.6 ps; BUFx24 leaf drivers made their registers 3.6 and 5.7 ps later.
- Bank pair 7: a second BUFx24 beside ``clkbuf_macro_clk_core_0_leg2``, on its input, takes the two bank 7 taps. Estimate: +15.3 to about +10.5 ps (bank 7 low) at the slow corner.
- The emulator receive FIFO's read clock: a BUFx3 SLVT ahead of its tap. Estimate: -18.7 to about -4.2 ps at the slow corner.
- Credit loop: the 11 west registers of scheduler entry 4's gate ``u_icg_5`` on a clone of the gate beside them. Estimate: latest credit-loop register +20.2 ps.

Round 1
-------

``scripts/schedule_table.tcl`` and ``scripts/clock_report.tcl`` on round 1's database and its sign-off extraction (runs/trim-1-schedule.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-12
     - trim-1, round 1
   * - Macro pins outside 15 ps, slow / fast
     - 2 / 4
     - 1 / 4 (bank 6 low +25.9 / +45.5 ps)
   * - Bank 7 low and high, slow corner
     - +15.3 and +14.6 ps
     - +14.0 and +13.2 ps
   * - Emulator receive FIFO's read clock, slow / fast
     - -18.7 / -0.4 ps
     - -4.5 / +7.9 ps
   * - Crossbar registers outside 15 ps, slow / fast (latest)
     - 15 / 20 (+21.6 ps)
     - 12 / 15 (+17.8 ps slow, +19.0 ps fast)
   * - Credit loop registers outside 15 ps, slow / fast (latest)
     - 61 / 6 (+29.1 ps)
     - 89 / 25 (+23.4 ps slow, +20.4 ps fast)
   * - Schedule table, group-corner misses
     - 7
     - 6
   * - ``clk_core`` latest and spread, slow / fast, ps
     - 322.1 / 55.4 and 235.6 / 41.0
     - 322.1 / 55.5 and 235.6 / 41.0
   * - Setup (slow) and hold (fast), worst
     - +26.7 and +8.0 ps
     - +18.0 and -14.9 ps (bank 6 low ``wd_in[63]``; 54 endpoints short)
   * - Pins over the slew limit
     - none
     - 2 signal pins, 0.3 ps over 320 ps (``_061468_/B1``, ``_060718_/B1``; 316.3 ps before)

Only the read clock's edit came out as estimated. The clock nets that the edits touched were routed again, and each came back slower than before:

- ``clknet_macro_clk_core_0_leg2``, with two of its four taps taken off, clocks bank 6 low's tap 73.3 ps after the leg's input at the slow corner, against 52.4 ps before (its resistance in sign-off's extraction, summed over the net, went from 3,561 to 3,786 ohm). The new leg to bank pair 7 clocks its taps 62.8 and 63.8 ps after the same input, against 65.7 and 66.6 ps on the shared leg: the far taps' delay was in the wire, not in the leg's load.
- ``clknet_top_2_7``, which lost ``clkbuf_5_24_0``, clocks ``clkbuf_5_25_0`` and ``clkbuf_driver_19`` 1.0 and 0.8 ps later than before (3,145 to 3,653 ohm). ``clkbuf_5_24_0`` on ``clknet_top_2_8`` came 15.9 ps earlier, as estimated, and ``clkbuf_top_2_8``'s own buffers 1.7 to 2.8 ps later.
- ``clknet_5_0_0``, which took the gate clone's clock input, clocks ``u_icg_5`` 8.1 ps later than before (2,228 to 3,421 ohm), so the gate's remaining registers came later. The credit loop's misses at the slow corner went from 61 to 89; they were not traced register by register.

Weaknesses found
----------------

- A placement estimate of an edit does not foresee the incremental route of the clock nets that it touches, which this trial, sched-eco-2 and late-gates-1 all found longer or more resistive than the tree's first route. An edit on a clock net needs that net's route held, or its own route with the tree's layers and rule, before its estimate can stand.
- ``flow/trim.tcl``'s later rounds mend hold only: the two signal pins over the slew limit after round 1 would have stayed, and the stage's verdict could not have passed.
- The patch repeats the ECO's hold step, its changed-net and neighbour rule and its fill from ``flow/eco.tcl``, and ``flow/trim_rounds.sh`` repeats ``flow/eco_rounds.sh`` (``duplicates --change`` on the patched tree lists 8 pairs). ``flow/eco.tcl`` is left as it is because its content sets the ECO stage's hash; a trim stage in the flow would share those steps with it through one file, and the ECO would run again.
