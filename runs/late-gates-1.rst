late-gates-1: gate clones for late gated registers, and a guard on the macro pins' estimates (a trial)
======================================================================================================

A trial of two switches in ``flow/eco_schedule.tcl`` that the flow leaves off: ``eco_late_gate_clones 1``, which gives the late registers of a scheduled group on a clock gate's net (half of the net's registers or fewer) a clone of the gate beside them, and ``eco_schedule_guard_ps 4``, which counts a macro pin's corner as within the tolerance only where the edit's estimate lies 4 ps inside it. runs/late-gates-1.patch sets both; it applies to a80b83e. The trial ran the ECO's first round on run release-11's detailed route (build b2's folder copied), beside run release-12, whose ECO is the same with both switches off, and was stopped during its second round. It is not in the flow.

Round 1
-------

The step cloned 13 of the scheduler entries' gates for 1 to 6 late registers each, and with the guard the emulator receive FIFO's read clock kept its tap's level (BUFx12f only, estimated -1.2 / +21.0 ps at the slow / fast corner). On sign-off's extraction of the round's result (``scripts/schedule_table.tcl`` and ``scripts/clock_report.tcl`` on the round's database):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-12, round 1
     - late-gates-1, round 1
   * - Credit loop registers outside 15 ps, slow / fast (latest)
     - 62 / 6 of 1,036 (+29.1 ps)
     - 72 / 0 of 1,036 (+23.9 ps)
   * - Crossbar registers outside 15 ps, slow / fast
     - 15 / 20
     - 15 / 20
   * - Macro pins outside 15 ps, slow / fast
     - 2 / 4
     - 2 / 7 (bank 6 high +60.8 / +70.2 ps)
   * - Strip-side FIFO clocks outside 15 ps, slow
     - 0
     - 1 (+15.6 ps)
   * - Schedule table, group-corner misses
     - 7
     - 6
   * - ``clk_core`` latest and spread at the slow corner, ps
     - 322.1 and 55.4
     - 323.3 and 56.3
   * - Hold at the fast corner, worst
     - +3.1 ps
     - -28.1 ps (bank 6 high ``wd_in[27]``), 74 endpoints
   * - Pins over the slew limit
     - none
     - 4 (the clones' test-enable inputs, up to 415.8 ps at the slow corner against 320)

The clones took the credit loop's latest register from +29.1 to +23.9 ps and cleared its fast-corner misses, but each clone's clock, enable and test-enable nets were routed again. Bank 6 high's clock came 60.8 ps late at the slow corner: the stage from its group buffer to its tap took 119.5 ps, where release-12's first round took the same pin to -5.5 ps, and its inputs then missed hold by up to 28.1 ps. The clones loaded the scan-enable nets of the entries' gates past the slew limit. The guard kept the FIFO read clock within 15 ps at the slow corner (-18.7 ps in release-12, whose estimate was -13.8 ps).

Verdict: not taken into the flow. The credit loop's gain came with a macro-pin and hold regression in the same round, and the test-enable load needs its own repair; a next trial would clone a gate only where its feeder's and test-enable nets keep their length, and judge the guard alone.
