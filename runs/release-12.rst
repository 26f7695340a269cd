release-12: the ECO's clock slew repair mended, on release-11's detailed route
===============================================================================

Run release-11 missed ``clk_core``'s insertion delay and spread at the slow corner (379.8 and 113.3 ps against 350 and 80 ps) because the ECO's slew step put its LVT signal buffer on a clock leaf after the leaf split had moved that leaf's far sinks, and another behind the split. Since a80b83e, ``flow/eco.tcl``:

- repairs a clock net's slew with a clock buffer of the leaf split's kind (``BUFx8_ASAP7_75t_SL``), with only registers behind it, and sizes no clock driver as it does a signal driver;
- leaves a clock pin whose leaf a split or a gate clone of the same round has changed to that change, so that no leaf takes a second buffer in the round; the next round judges it on its own extraction;
- gives a leaf split that the tree stage hung below a clock gate a clone of the gate in its place, so that its registers keep the gate's depth (release-11's ``clock_leaf_split_0`` below scheduler entry 3's gate clocked its two registers 34.6 ps after the gate, the credit loop's latest registers at +45.0 ps).

``flow/eco_schedule.tcl`` gained two switches that the flow leaves off (``eco_schedule_guard_ps 0``, ``eco_late_gate_clones 0``); trial late-gates-1 ran with both on. Nothing before the ECO changed, so this run starts from release-11's detailed route.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - e1
     - a copy of build b2's folder (run release-11, a clean clone with an empty build folder at 023cf33); ``make eco final gds THREADS=6`` at a80b83e, which found every stage up to the detailed route up to date by content; ``make views`` at 62604c6
     - this record
   * - e1b
     - another copy of b2's folder; ``make eco final gds THREADS=6`` at 62604c6, whose ECO inputs are a80b83e's
     - equal to e1 at every stage, the GDS included, and in its views (Repeat build)

The ECO took 7,349 s in three rounds. Round 1's detailed route stopped on the same scan-enable pin as in release-11 (DRT-1231, ``u_usb_egress.u_sts_fifo.g_entry[2].word[48]``), and the retry left 133 router markers; sign-off's check of the round met the 3 ps margin (setup +18.3 ps, hold +3.1 ps). Round 2 routed with no marker and left hold at 2.9 ps (bank 7 high's ``addr_in[4]``), and round 3 met the margin with no marker. Final and GDS took 52 s (GDS ea019d42ba50cf296fb3bdf33886a762e89f1f0a4864203e97ff257ad8a1a520), the views 1,347 s.

In round 1 the split hung the four far registers of ``clknet_leaf_281_clk_core_regs`` on ``eco_leaf_split_0``, and the 11 clock pins of that leaf that release-11's detailed route read at 86.6 to 91.4 ps of slew at the typical corner were left to the split. Round 2's extraction found no register clock pin over 55 ps, so no clock slew buffer went in. Scheduler entry 3's gate took the two registers of ``clock_leaf_split_0`` and eight more beside them onto a clone (``eco_gate_1``).

Results
-------

On sign-off's extraction of the final database (``make views``' extraction; ``scripts/clock_report.tcl``, ``scripts/schedule_table.tcl``, ``scripts/cell_mix.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-11
     - release-12
   * - ``clk_core`` at the slow corner, earliest / mean / latest, ps
     - 266.5 / 288.6 / 379.8
     - 266.7 / 288.7 / 322.1
   * - ``clk_core`` skew, slow / fast, ps
     - 113.3 / 71.3
     - 55.4 / 41.0
   * - ``clk_core`` latest at the fast corner, ps
     - 265.7
     - 235.6
   * - ``clk_core`` trunk, slow / fast, ps
     - 113.9 / 82.8
     - 114.0 / 82.9
   * - Other domains, latest and widest spread, ps
     - 291.1 and 20.3
     - 291.0 (``clk_usb``) and 20.3 (``clk_usb``, slow)
   * - Macro pins outside 15 ps, slow / fast
     - 3 / 4
     - 2 / 4
   * - Credit loop registers outside 15 ps, slow / fast
     - 63 / 8 of 1,036 (latest +45.0 ps)
     - 61 / 6 of 1,036 (latest +29.1 ps)
   * - Crossbar registers outside 15 ps, slow / fast
     - 15 / 20
     - 15 / 20 (latest +21.6 ps)
   * - Schedule table, group-corner misses
     - 7
     - 7
   * - Cells after routing and standard-cell area, µm²
     - 66,152 and 9,430.1
     - 66,136 and 9,429.0
   * - Cells added for hold, share of standard-cell area
     - 3.36% (317.1 µm²)
     - 3.35% (316.1 µm²: resizer 282.3, ECO 32.6, root delay chains 1.2)
   * - SLVT share of cells
     - 8.2% (5,398)
     - 8.2% (5,401)

``clk_core`` meets both targets at both corners, and every other domain does too. The clock report still fails at both corners, on the schedule alone.

The schedule (signoff/pending) did not come back to release 1.7's figures (run release-9: no macro pin at the slow corner and 6 at the fast one, the crossbar 0 / 0, the credit loop 72 / 9 up to +28.0 ps, 4 group-corner misses):

- Macro pins at the slow corner: bank 7 low 15.3 ps late and the emulator receive FIFO's read clock 18.7 ps early. At the fast corner bank 3 low, bank 6 low and bank pair 7 come 20.1 to 35.4 ps late. The ECO's first round moved the taps of bank 3 low, bank 6 low and bank pair 7 a level higher, onto ``clknet_macro_clk_core_0_leg2``, and took out their group buffer, which drove nothing else; the leg's ``BUFx24`` at (65.3, 175.2) µm then drives four taps up to 107 µm away. Each move was estimated alone, from the group buffer's delay: bank pair 7 (high and low) was estimated at -5.9 and -7.4 ps at the slow corner and came 14.6 and 15.3 ps late. The read clock's move to ``clknet_macro_clk_core_1_leg2`` was estimated at -13.8 ps and came at -18.7 ps.
- The crossbar's late registers (``u_din_read.data`` and ``u_tx_read.data``, up to +21.6 ps) hang below ``clkbuf_top_2_7_clk_core_regs``, which ``clkbuf_top_1_9`` feeds over 103 µm of wire (64.5 ps for that stage at the slow corner against 42 to 48 ps for the other second-level buffers). The ECO only delays early crossbar leaves, and its registers below ``clkbuf_top_2_3`` come up to 11.7 ps early. This comes from the tree stage's top levels.
- The credit loop's latest registers are scheduler entry 4's ``ready_state``, ``release_due`` and ``in_order`` (+27.5 to +29.1 ps at the slow corner), 6 of the 21 registers on its gate ``u_icg_5``, with 6.6 ps of wire from the gate to them and 48.7 ps of slew at their pins (release-11's figures). Trial late-gates-1 gave such registers a clone of their gate and took the loop to 72 / 0 up to +23.9 ps, but it is not in the flow (runs/late-gates-1.rst).

Sign-off
--------

``signoff run signoff/uasp.toml --record --only placement,routing,power,slack,sdc,constrained,exceptions`` at f865516 in e1 passed its 7 checks in 16 minutes and renewed those checks' figures in runs/signoff.csv (the bench's and the synthesized netlist's figures are release-11's, with the same RTL and netlist): setup +26.7 ps at the slow corner (scheduler entry 15's ``state[2]`` to ``u_pool.staged[29]``), hold +8.0 ps at the fast corner in both modes (``g_bank[5].u_bank.write_data[1]`` to the bank 5 low macro's ``wd_in[1]``; +22.8 ps at the slow corner in func, +9.1 ps in shift; runs/release-12-paths.txt), 66,136 placed cells in 9,429.0 µm², 55.3% of the core, 780,148 µm of wire, 125.6 mW.

At the release commit 28d2b5b, ``signoff run signoff/uasp.toml --release`` in e1 ended in SIGNOFF PASS after 2,973 s: 30 checks passed, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them, and frozen, antenna, levels and faults were not applicable. Among them ``clocks`` (worst clock-pin slew 53.3 ps at the typical corner, ``g_entry[9].last_request``), ``ir`` (2.07% on VDD, 2.14% on VSS, 15.0 mV, fed only at the 42 M7 pin shapes of each net), ``drc`` (no violation in 258 rules), ``lvs``, ``equiv``, ``gatesim``, ``rtl``, ``bench`` (19 items), ``coverage`` (97.9% of lines, 97.2% of branches) and ``mutants`` (26 of 30 by the design's own bench, 20 of 20 in control logic).

Repeat build
------------

Build e1b equals e1 at every stage, the GDS included (runs/release-12-compare.txt), and its 17 views, made by ``make views`` at 28d2b5b, equal the committed ones byte for byte.

``.ci/run`` passed from a clean clone with an empty HOME at 28d2b5b in 1,921 s on 9 of the 15 cores beside e1b's views.

Own checks
----------

Run in e1 on the final database: the cell mix passes (figures above; the keep-out empty), all 16 scan chains flush, and the four-state run finds no control output unknown. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps; the worst 4.61 ps, setup of ``usb_dout_stream[1]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS, no router marker). ``make formal`` was not run again; the RTL is release 1.8's, where its six files passed. The clock report fails at both corners on the schedule alone (2 sinks at the slow corner, 4 at the fast one), and the schedule table fails with 7 group-corner misses.

Open after this run
-------------------

- The skew schedule (above; signoff/pending): macro pins at the slow corner, the crossbar and the credit loop's latest register are short of release 1.7's figures.

Weaknesses found
----------------

- ``flow/eco_schedule.tcl`` judges each macro tap's move a level higher alone, so several taps moved onto one leg, which then drives them without the group buffer, come later than estimated.
- The ECO's detailed route stops on the same scan-enable pin in its first round on this database (DRT-1231), and the retry leaves router markers for another round.
