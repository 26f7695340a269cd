sched-eco-1: the ECO's schedule step, first form, one round on release-6's detailed route
======================================================================================

Run sched-eco-1 tried the first form of the ECO's schedule step (``flow/eco_schedule.tcl`` at b8bedce) on release-6's detailed route. Build vc was a copy of release-6's build folder (vb), so that every stage up to ``7_1_droute`` is release-6's byte for byte; ``make signoff THREADS=6`` there ran the ECO from the detailed route. Its first round was routed (no router marker) and extracted by sign-off; the second round was stopped, and the step was changed (7586ab8 and fc27052, run release-7). The figures below are ``scripts/schedule_table.tcl`` on the first round's ``7_route.odb`` with sign-off's extraction of it (``eco_signoff_r2``), run in a scratch folder (build ve), and the ECO's own verdict on that extraction.

The step, as tried
------------------

- A late macro clock pin with no delay buffer left lost its tap buffer and hung on the net that fed the tap. Judged on sign-off's extraction of the detailed route, the 8 far pins (bank pairs 3 low, 5, 6 low and 7, the emulator FIFOs' core-side clocks) were +28.7 to +54.5 ps late at the slow corner and +39.3 to +51.8 at the fast one, and the taps' own delays (-39.0 to -48.0 ps at slow, -21.1 to -25.2 at fast) were taken as the gain.
- A leaf driver whose crossbar registers came early took an LVT ``BUFx2`` ahead of its clock input, kept only where its own delay, timed once in, left fewer registers outside 15 ps: 7 leaves, 26.5 to 29.0 ps at slow and 12.7 to 13.5 at fast.
- A leaf driver whose credit-loop registers came late went a level higher, onto the net ahead of the buffer that fed it: 4 scheduler entry gates (entries 4, 7, 12 and 13), all onto ``clknet_top_2_0_clk_core_regs``.

Result of the first round
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - release-6 (final)
     - sched-eco-1, first round
   * - Far macro pins' clock-pin slew, typical corner
     - at most 46.0 ps (every clock pin)
     - 74.3 to 140.5 ps on 7 of the 8 pins without their tap (``bank[3].u_low`` 140.5 ps); sign-off's limit is 60 ps
   * - Far macro pins against -55 ps, slow / fast
     - +23.0 to +29.8 / +30.5 to +36.6 ps
     - +15.3 to +50.9 / +31.1 to +64.7 ps (the pin at 140.5 ps of slew the latest)
   * - Hold, fast corner
     - +8.0 ps
     - -27.0 ps, 286 endpoints short in each mode, on the inputs of the untapped macros, whose hold buffers the step had left out for a gain that did not come
   * - Crossbar, registers outside 15 ps, slow / fast
     - 72 / 16
     - 0 / 0 (earliest -14.3 / -11.3 ps)
   * - Credit loop, registers outside 15 ps, slow / fast
     - 60 / 9
     - 122 / 84 (entries from -19.8 to +32.1 ps at slow)

Without its tap a far pin sat at the end of the group buffer's net, 16 to 59 µm from the buffer, and that wire, not a cell, set its slew and its delay. The lifted entry gates came up to 19.8 ps early, and registers of entries that the step did not touch came later than in release-6 (entry 3 had 13 registers outside 15 ps against 1); the four gates' load and wire on a net of the register tree's top level are the likely cause, which was not traced register by register. The crossbar's delay buffers did what they were timed to do.

What changed after it
---------------------

- 7586ab8: a far pin keeps its tap, and the tap takes its clock from the branch leg ahead of its group buffer; a group buffer left with no load is taken out. The gain is the delay from the leg to the tap, less 3 ps (2 at fast) and 0.1 ps per µm between the group buffer and the tap. The edits are decided on the routed nets as read and made after all are judged: made one at a time, each edit left the next pin's estimate on a net whose extraction no longer matched it.
- fc27052: no leaf driver of a register group goes a level higher.
- The crossbar's delay buffers are kept as tried.

Both are judged in run release-7.
