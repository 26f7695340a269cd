release-14: the crossbar's latest registers moved to an earlier leaf in the schedule trim
========================================================================================

Run release-13 left the skew schedule short of release 1.7's figures in three places: bank 7 low's macro pin 15.6 ps late at the slow corner, three crossbar registers outside 15 ps (``u_tx_read.data`` bits 99, 107 and 111 on ``clkbuf_driver_19``'s leaves 204 and 205, up to +15.1 ps slow and +17.5 ps fast), and 5 group-corner misses against 4 (runs/release-13.rst). Since 1641c94 round 1 of the schedule trim (``flow/trim_edits.tcl``) makes a ninth edit: ``u_tx_read.data`` bits 116 and 99 (leaf 204) and 107 and 111 (leaf 205) move to leaf 206 at (109.3, 116.1), 16 to 28 µm south, whose registers came at -2.9 to +0.3 ps in release-13; only the three leaf nets are routed again. Trials trim-6 and trim-7 (runs/trim-6.rst) showed the move, beside a load on the register root that is not kept. Nothing before the trim changed, so this run starts from release-12's ECO result, as release-13 did.

Build
-----

Build g2, a copy of release-13's build g1, ran ``make trim final gds THREADS=6`` at 1641c94; every stage up to the ECO was up to date by content. The trim took 3,826 s in two rounds, beside trial work and the repeat build. Round 1 made the 12 edits (3 cells added, resized or moved; 15 nets routed again, 5 of them without the trunk rule) and left hold at -11.9 ps at the fast corner (16 endpoints, scan paths from ``u_din_read.data`` into bank 3's registers) with setup at +25.0 ps; round 2 put 52 delay buffers ahead of 23 hold endpoints listed by ``flow/eco_hold.tcl`` (59 cells, 126 nets routed again), found no pin over the slew limit, and met the 3 ps margin. Neither round left a router marker. Final and GDS took 84 s (GDS 601e2d02d54237a91914904f71f3b53ac337c0d78a93845b26b2ccce8ff895a4). ``make views RUN=release-14`` at 1641c94 built the views (committed at bbb5969, the abstract unchanged) and ended with the schedule table's failure.

Results
-------

On sign-off's extraction of the final database (``make views``' extraction; ``scripts/clock_report.tcl``, ``scripts/schedule_table.tcl``, ``scripts/cell_mix.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-13
     - release-14
   * - ``clk_core`` at the slow corner, earliest / mean / latest, ps
     - 266.7 / 288.5 / 322.1
     - 266.7 / 288.5 / 322.1
   * - ``clk_core`` skew, slow / fast, ps
     - 55.4 / 41.0
     - 55.4 / 41.0
   * - ``clk_core`` latest at the fast corner, ps
     - 235.6
     - 235.6
   * - Macro pins outside 15 ps, slow / fast
     - 1 / 4 (bank 7 low +15.6 ps at the slow corner)
     - 1 / 4 (bank 7 low +15.6 ps at the slow corner; bank 3 low, bank 6 low and bank pair 7 +20.3 to +35.6 ps at the fast one)
   * - Crossbar registers outside 15 ps, slow / fast
     - 1 / 3 (latest +15.1 / +17.5 ps)
     - 0 / 0 (latest +12.6 / +14.3 ps)
   * - Credit loop registers outside 15 ps, slow / fast
     - 70 / 0 (latest +20.1 / +14.7 ps)
     - 70 / 0 (latest +20.1 / +14.7 ps)
   * - Schedule table, group-corner misses
     - 5
     - 3 (staging macros at both corners, credit loop at the slow corner)
   * - Setup (slow) and hold (fast), worst
     - +25.0 and +8.1 ps
     - +25.0 and +8.1 ps
   * - Cells after routing and standard-cell area, µm²
     - 66,182 and 9,431.3
     - 66,186 and 9,431.6
   * - Cells added for hold
     - 3.39% (319.6 µm²)
     - 3.39% (319.9 µm²: resizer 282.3, ECO 32.6, trim 3.8, root delay chains 1.2)
   * - SLVT share of cells
     - 8.2% (5,403)
     - 8.2% (5,403)

Against release 1.7's figures (run release-9: 0 / 6 macro pins, the crossbar 0 / 0, the credit loop 72 / 9 up to +28.0 ps, 4 group-corner misses), release-14 meets the crossbar, the credit loop, the fast corner's macro pins and the group-corner count, and misses one macro pin at the slow corner: bank 7 low, 15.6 ps late, on ``clknet_macro_clk_core_0_leg2`` as the ECO routed it. Every edit tried on that leg made the bank 7 pins later (trials trim-1 to trim-4), and a load on the register root made the registers later by more than the macro pins could spare (trials trim-6 and trim-7).

Sign-off
--------

``signoff run signoff/uasp.toml --record --only placement,routing,power,slack,sdc,constrained,exceptions --out build/signoff_rec`` at 1641c94 in g2 passed its 7 checks and renewed those checks' figures in runs/signoff.csv (committed at 4433ad0): setup +25.0 ps at the slow corner (scheduler entry 5's ``in_order`` to ``u_loop.free_later[3]``), hold +8.1 ps at the fast corner in both modes (``g_bank[5].u_bank.write_data[1]`` to the bank 5 low macro's write data; +22.8 ps at the slow corner in func, +8.8 ps in shift; runs/release-14-paths.txt), 9,431.6 µm² of cells, 780,206 µm of wire, 125.5 mW.

At 4433ad0, ``signoff run signoff/uasp.toml --release --out build/signoff_release`` in g2 ended in SIGNOFF PASS after about 2,950 s: 30 checks passed, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them, and frozen, antenna, levels and faults were not applicable. Among them ``clocks``, ``ir``, ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``rtl``, ``bench`` (19 items), ``coverage`` (97.9% of lines, 97.2% of branches) and ``mutants`` (26 of 30 by the design's own bench, 20 of 20 in control logic). ``.ci/run`` passed from a clean clone with an empty HOME at 4433ad0 in 2,562 s.

Repeat build
------------

Build g2b, another copy of g1, ran ``make trim final gds THREADS=6`` at 1641c94 beside g2 and equals it in the trim's fingerprint (cells, placement, wires, setup and hold) and in the GDS (601e2d02...).

Own checks
----------

Run in g2 on the final database: the cell mix passes (SLVT 8.2%, 5,403 of 66,186 cells; cells added for hold 3.39%, 319.9 of 9,431.6 µm²; the keep-out empty). The clock report fails at both corners on the schedule alone (``clk_core`` 322.1 / 55.4 ps slow, 235.6 / 41.0 ps fast, within 350 and 80 ps; 1 macro pin at the slow corner, 4 at the fast one), and the schedule table fails with 3 group-corner misses. All 16 scan chains flush (``scripts/scan_shift.sh`` on the final database) and the four-state run finds no control output unknown (6,451 samples). The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps; the worst 4.61 ps, setup of ``usb_dout_stream[1]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS, no router marker). ``make formal`` was not run again; the RTL is release 1.8's.

Weaknesses found
----------------

- Bank 7 low's macro pin is 0.6 ps beyond the tolerance at the slow corner. No edit tried in trials trim-1 to trim-7 brought it inside without moving other pins out.
- Routed again without the trunk rule, the register tree's root net alone made every register about 8 ps later in trials trim-6 and trim-7: the trim's rule of dropping the trunk rule on every clock net that it routes again is costly on a trunk net, and the trim leaves such nets alone.
- ``make scan-shift`` depends on the placement stage, whose content hash counts THREADS: run with another thread count than the build's, it began to place the block again in g2 and was stopped; the scan chains were then flushed by ``scripts/scan_shift.sh`` directly, as ``make signoff`` does.
- The trim's clock edits are named cell by cell for this database: a new detailed route or ECO result would need them chosen again.

