release-13: the schedule trim after the ECO, on release-12's routed database
============================================================================

Run release-12 left the skew schedule short of release 1.7's figures: 2 core-side macro pins outside 15 ps at the slow corner and 4 at the fast one, 15 and 20 of the crossbar's 256 registers, the credit loop's 61 and 6 of 1,036 registers up to 29.1 ps late, and 7 group-corner misses (runs/release-12.rst). Since b28f7d7 a stage after the ECO, ``make trim`` (``flow/trim_rounds.sh``, ``flow/trim.tcl``, ``flow/trim_edits.tcl``), makes named clock edits on the ECO's routed, filled database and routes the nets that they touch again; further rounds mend hold and signal slew, each judged by sign-off's ``slack`` and ``electrical`` checks as after the ECO. Nothing before the ECO changed, so this run starts from release-12's ECO result.

The edits
---------

They come from trials trim-1 to trim-4 (runs/trim-1.rst, runs/trim-2.rst), whose lesson is that a clock net routed again comes back slower, so the edits touch level-5 and lower nets and leave ``clkbuf_top_2_7``'s, ``clkbuf_top_2_8``'s and the macro legs' nets as the ECO routed them:

- ``clkload18`` and ``clkload19`` (CKINVDCx20, 11.5 fF each), dummy loads that the tree stage hung on ``clknet_5_24_0`` and ``clknet_5_25_0``, whose crossbar registers came up to 21.6 and 16.4 ps late, leave the block, and so does ``clkload20`` (INVx11, 6.1 fF) on ``clknet_5_26_0``, whose leaf 173 clocked crossbar registers 14.7 to 14.9 ps late in trim-4.
- ``clkbuf_5_24_0``'s leaves 121 and 124 move to ``clkbuf_5_28_0`` below ``clkbuf_top_2_8``, which has no scheduled register below it.
- A BUFx3 SLVT goes ahead of the emulator receive FIFO's read-clock tap, which came 18.7 ps early.
- Scheduler entry 4's 11 far registers on its gate ``u_icg_5`` take a clone of the gate beside them, and ``clkload2`` (CKINVDCx8, 4.7 fF) leaves ``clknet_5_0_0``, which drives the gate and the clone.
- A clock net that a round routes again keeps the tree's layers (M4 to M7) but loses the trunk rule (twice the spacing on M4 to M7), with which the router took such nets down to M3 (trim-2's probe).

Build
-----

Build g1, a copy of release-12's build e1, ran ``make trim final gds THREADS=6`` at b28f7d7; every stage up to the ECO was up to date by content. The trim took 2,522 s in two rounds. Round 1 made the 8 edits (3 cells added, resized or moved; 12 nets routed again, 5 of them without the trunk rule) and left hold at -11.9 ps at the fast corner (14 endpoints, scan paths from ``u_din_read.data`` into bank 3's registers) with setup at +25.0 ps; round 2 put 48 delay buffers ahead of 21 hold endpoints listed by ``flow/eco_hold.tcl`` (55 cells, 114 nets routed again), found no pin over the slew limit, and met the 3 ps margin. Neither round left a router marker. Final and GDS took 57 s (GDS 1d60f12ba75f1be5afc50a2068411389803dea37ba03b69647a3ff45022b6106). ``make views RUN=release-13`` at b28f7d7 built the views (committed at bc75227, the abstract unchanged) and ended with the schedule table's failure.

Results
-------

On sign-off's extraction of the final database (``make views``' extraction; ``scripts/clock_report.tcl``, ``scripts/schedule_table.tcl``, ``scripts/cell_mix.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-12
     - release-13
   * - ``clk_core`` at the slow corner, earliest / mean / latest, ps
     - 266.7 / 288.7 / 322.1
     - 266.7 / 288.5 / 322.1
   * - ``clk_core`` skew, slow / fast, ps
     - 55.4 / 41.0
     - 55.4 / 41.0
   * - ``clk_core`` latest at the fast corner, ps
     - 235.6
     - 235.6
   * - Macro pins outside 15 ps, slow / fast
     - 2 / 4
     - 1 / 4 (bank 7 low +15.6 ps at the slow corner)
   * - Emulator receive FIFO's read clock, slow / fast
     - -18.7 / -0.4 ps
     - within 15 ps at both
   * - Crossbar registers outside 15 ps, slow / fast
     - 15 / 20 (latest +21.6 ps)
     - 1 / 3 (latest +15.1 / +17.5 ps)
   * - Credit loop registers outside 15 ps, slow / fast
     - 61 / 6 (latest +29.1 ps)
     - 70 / 0 (latest +20.1 / +14.7 ps)
   * - Schedule table, group-corner misses
     - 7
     - 5
   * - Setup (slow) and hold (fast), worst
     - +26.7 and +8.0 ps
     - +25.0 and +8.1 ps
   * - Cells after routing and standard-cell area, µm²
     - 66,136 and 9,429.0
     - 66,182 and 9,431.3
   * - SLVT share of cells
     - 8.2% (5,401)
     - 8.2% (5,403)

Release 1.7's figures (run release-9) were 0 / 6 macro pins, the crossbar 0 / 0, the credit loop 72 / 9 up to +28.0 ps and 4 group-corner misses. Release-13 meets or passes them at the fast corner's macro pins and in the credit loop, and falls short by one macro pin at the slow corner (0.6 ps), by the crossbar's 1 / 3 registers and by one group-corner miss:

- Bank 7 low comes 15.6 ps late at the slow corner, on ``clknet_macro_clk_core_0_leg2`` as the ECO routed it (15.3 ps in release-12 against a register mean 0.2 ps later). Every edit tried on that leg made the bank 7 pins later (16.2 to 29.8 ps in trials trim-1 to trim-4), because the leg was routed again each time.
- The crossbar's misses are three ``u_tx_read.data`` registers (bits 99, 107 and 111) on ``clkbuf_driver_19``'s leaves 204 and 205: +16.6 to +17.5 ps at the fast corner, and bit 111 +15.1 ps at the slow corner. ``clkbuf_driver_19`` is ``clkbuf_top_2_7``'s farthest buffer, 61 µm from it, and no edit touched it. Round 1 left the slow corner's latest at +14.8 ps; round 2's routes of the hold buffers' nets moved it by 0.3 ps.
- The credit loop's misses at the slow corner are late gated registers (scheduler entries 16, 15 and 12 with 9 each) and 2 early registers of leaf 275; entry 4's registers, the latest in release-12 at +29.1 ps, come at most +11.6 ps on the gate clone, and the latest is now entry 7's ``ready_state[0]`` at +20.1 ps.

Sign-off
--------

``signoff run signoff/uasp.toml --record --only placement,routing,power,slack,sdc,constrained,exceptions`` at b28f7d7 in g1 passed its 7 checks in 848 s and renewed those checks' figures in runs/signoff.csv (the bench's and the synthesized netlist's figures are release-11's, with the same RTL and netlist): setup +25.0 ps at the slow corner (scheduler entry 5's ``in_order`` to ``u_loop.free_later[3]``), hold +8.1 ps at the fast corner in both modes (``g_bank[5].u_bank.write_data[1]`` to the bank 5 low macro's ``wd_in[1]``; +22.8 ps at the slow corner in func, +8.5 ps in shift, ``scan_in[0]``; runs/release-13-paths.txt), 9,431.3 µm² of cells, 780,171 µm of wire, 125.5 mW.

At the release commit 1afc41b, ``signoff run signoff/uasp.toml --release --out build/signoff_release`` in g1 ended in SIGNOFF PASS after about 2,370 s: 30 checks passed, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them, and frozen, antenna, levels and faults were not applicable. Among them ``clocks`` (worst clock-pin slew 53.3 ps at the typical corner, ``g_entry[9].last_request``), ``ir`` (2.07% on VDD, 2.14% on VSS, 15.0 mV, fed only at the 42 M7 pin shapes of each net), ``drc`` (no violation in 258 rules), ``lvs``, ``equiv``, ``gatesim``, ``rtl``, ``bench`` (19 items), ``coverage`` (97.9% of lines, 97.2% of branches) and ``mutants`` (26 of 30 by the design's own bench, 20 of 20 in control logic).

Repeat build
------------

Build g1b, another copy of e1, ran ``make trim final gds THREADS=6`` at b28f7d7 (the trim 2,650 s beside g1's views and record) and equals g1 at every stage, the trim's database and the GDS included (runs/release-13-compare.txt). Its 17 views, made by ``make views RUN=release-13`` at 1afc41b, equal the committed ones byte for byte (``cmp``).

``.ci/run`` passed from a clean clone with an empty HOME at 1afc41b in 2,013 s beside g1b's views.

Own checks
----------

Run in g1 on the final database: the cell mix passes (SLVT 8.2%, 5,403 of 66,182 cells; cells added for hold 3.39%, 319.6 of 9,431.3 µm²: the resizer's 282.3, the ECO's 32.6, the trim's 3.5 and the root delay chains' 1.2; the keep-out empty), all 16 scan chains flush, and the four-state run finds no control output unknown (6,451 samples). The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps; the worst 4.61 ps, setup of ``usb_dout_stream[1]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS, no router marker). ``make formal`` was not run again; the RTL is release 1.8's, where its six files passed. The clock report fails at both corners on the schedule alone (1 sink at the slow corner, 4 at the fast one), and the schedule table fails with 5 group-corner misses.

Weaknesses found
----------------

- ``scripts/cell_mix.tcl`` did not count the trim's delay buffers (``trim_r2_hold_*``) as cells added for hold until this run; it now does.
- The trim's clock edits are named cell by cell for this database: a new detailed route or ECO result would need them chosen again, and the stage stops when a named cell is not as described.
- ``flow/trim.tcl`` and ``flow/trim_rounds.sh`` repeat steps of ``flow/eco.tcl`` and ``flow/eco_rounds.sh`` (hold step, changed-net rule, fill, rounds); ``flow/eco.tcl`` is left as it is because its content sets the ECO stage's hash. ``flow/trim_rounds.sh``'s and ``flow/trim.tcl``'s opening comments name the hold step of later rounds and not the slew step that follows it.
- The nets that the trim routes again carry more coupling capacitance without the trunk rule (runs/trim-2.rst).
