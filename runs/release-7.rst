release-7: the ECO's schedule step, built twice on 6 threads
===========================================================

Run release-7 builds release-6's flow with a schedule step in the ECO's first round (``flow/eco_schedule.tcl``), all outside the RTL, the floorplan, the grid, the placement and the tree stage:

- 6616b82 and b8bedce: the step as first tried (run sched-eco-1).
- 7586ab8: a late far macro pin keeps its tap, and the tap takes its clock from the branch leg ahead of its group buffer; a group buffer left with no load goes. The edits are decided on the nets as extracted and made once all are judged.
- fc27052: no leaf driver of a register group goes a level higher.
- f93b532: the step moves clock pins in the first round only.
- d865681: the views of this run (``VIEWS_RUN := release-7``).

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - r7
     - a clean clone at 6616b82 with an empty build folder, ``make signoff THREADS=6 RUN=release-7``, started again at b8bedce (stage inputs up to the detailed route unchanged); stopped after the detailed route and moved to 7586ab8, fc27052 and f93b532 before each start of its ECO (the ECO's stage hash is that of f93b532); stopped after ``make views`` and moved to d865681 for sign-off
     - this record
   * - vc
     - a copy of release-6's build folder (vb), whose stages up to the detailed route are release-6's, ``make signoff THREADS=6 RUN=release-7`` at f93b532 from the ECO on, stopped after ``make views``
     - every stage fingerprint equal to r7's, the GDS included, and its views byte for byte (runs/release-7-compare.txt)
   * - ve
     - a scratch folder: the tree-stage trial of run sched-branch (attempt 4), and ``scripts/schedule_table.tcl`` and ``scripts/clock_report.tcl`` run on the databases of r7 and vc
     - figures of runs sched-eco-1 and release-7 read before sign-off's own run

r7's stages up to the detailed route equal release-6's (vb's) byte for byte, as the flow there is unchanged: ``7_1_droute`` has the fingerprint ``placement 209bbcb7dedf5815 wires d7960d12d6e35b89`` in vb, vc and r7. Stage times of r7 (s): the ECO 2,510 (two rounds), final 27, GDS 16, views 1,041.

The ECO
-------

Before the ECO, on sign-off's extraction of the detailed route: as in release-6 (setup +1.8 ps, hold -7.3 ps).

Round 1: ``trim_late_macros`` took 9 delay buffers out, as in release-6. The schedule step then judged each macro pin still outside 15 ps at both corners. The 8 far pins, +26.9 to +32.9 ps late at the slow corner and +38.7 to +43.4 ps at the fast one with no delay buffer left, had their taps moved to the leg ahead of their group buffer (estimated gain -20.8 to -26.8 ps at slow and -11.1 to -15.3 ps at fast, the tap 16 to 59 µm from the group buffer), and both far group buffers (``clkbuf_macro_clk_core_0`` and ``_1``) were left with no load and taken out. Bank pair 4's two pins lost a delay buffer each (slow +11.4 and +11.3 ps, fast +18.4 and +18.0 ps, each buffer 19.9 to 20.5 ps at slow and 9.7 to 10.0 at fast). Seven crossbar leaves took an LVT ``BUFx2`` ahead of their leaf driver, timed at 26.5 to 29.0 ps at slow and 12.7 to 13.5 ps at fast; one more (``clkbuf_leaf_54``) was left, since the buffer would have put 12 of its registers outside 15 ps. No late credit-loop driver was sized up or moved. The hold lists gave 365 endpoints a shifted slack from the moved clocks. 618 cells were added, resized or moved and 1,042 nets routed again, with no router marker. Sign-off's check of round 1: setup +24.8 ps, hold -2.5 ps at the fast corner (one scan path in the pipe unit).

Round 2 moved no clock pin, put hold buffers before the listed endpoints and routed with no router marker. Sign-off's check of it passed at the 3 ps margin: setup +28.2 ps, hold +8.0 ps.

An earlier build of these stages with fc27052, where round 2 could move clock pins, moved bank pair 7 high's tap once more, onto the first leg, 98 µm from the leg that it left; that round's check read 117 macro inputs of bank pair 6 low and its neighbours 7.8 ps short of hold at the fast corner, and the build was stopped in round 3. The tap's wire and load on the leg ahead of three other taps is the likely cause; f93b532 keeps later rounds from moving clock pins, and its round 2 passed.

vc and r7 are equal at every stage (``make compare-builds``, runs/release-7-compare.txt), the GDS included (sha256 1031f6227574ee67f6c7c17a910d21a8203fb5cd2e4379c689ea25b042eb250e, dated 2000-01-01), and their views are byte for byte the same, the SPEF files without their ``*DATE`` line.

Schedule
--------

``scripts/schedule_table.tcl`` (``make views``) and ``scripts/clock_report.tcl`` on sign-off's extraction of r7's final database:

.. list-table::
   :header-rows: 1

   * - Item
     - release-6
     - release-7
   * - Macro pins outside 15 ps, slow / fast
     - 8 / 12
     - 1 / 11
   * - Far pins (bank pairs 3 low, 5, 6 low, 7, emulator FIFOs' core-side clocks) against -55 ps, slow
     - -32.0 to -25.2 ps
     - -52.1 to -38.1 ps (bank pair 7 high at -38.1, 16.9 ps late)
   * - The same, fast
     - -24.5 to -18.4 ps
     - -38.3 to -24.3 ps
   * - Crossbar registers outside 15 ps, slow / fast
     - 72 / 16
     - 0 / 0
   * - Credit loop registers outside 15 ps, slow / fast
     - 60 / 9
     - 61 / 11
   * - Schedule table, group-corner misses
     - 9
     - 6 (staging banks and credit loop at slow; staging banks, core-side FIFOs, strip-side FIFOs and credit loop at fast)
   * - clk_core, slow: earliest / mean / latest, skew
     - 261.0 / 284.6 / 331.4 ps, 70.4 ps
     - 260.4 / 285.0 / 332.7 ps, 72.3 ps
   * - clk_core, fast
     - 190.1 / 207.7 / 235.7 ps, 45.7 ps
     - 188.4 / 207.9 / 236.8 ps, 48.4 ps

A far tap moved up gained about 21 to 27 ps at the slow corner and about half that at the fast one: the group buffer that it skips is a cell, while the branch's wire, which keeps its delay at the fast corner, stays. The fast-corner misses of the far pins are therefore smaller (up to 30.7 ps late, against 36.6) but not gone, and two near pins with delay buffers (bank pair 2 high, bank pair 6 high) miss at the fast corner by 1.4 to 4.4 ps.

Sign-off
--------

``signoff run signoff/uasp.toml --record`` at d865681 in r7: SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and record not applicable (the run wrote the record, runs/signoff.csv, committed at 89ca9db). ``make signoff THREADS=6`` at 89ca9db in r7 found every stage and the views up to date by content; its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, ``record`` and ``rebuilt`` (17 of 17) among them, ``clocks`` (worst clock-pin slew 47.1 ps at the typical corner), ``slack`` (setup +28.2 ps, ``g_entry[13].state[2]`` to ``u_pool.next_slot[11][1]``; hold +8.0 ps at the fast corner in both modes, runs/release-7-paths.txt), ``ir`` (1.91% on VDD, 1.95% on VSS, fed only at the M7 pins), ``drc``, ``lvs``, ``routing`` and ``equiv``; frozen, antenna, levels and faults not applicable. ``signoff run signoff/uasp.toml --release`` at 89ca9db in vc: SIGNOFF PASS, 30 checks. Figures: 61,783 standard cells after routing, 8,844.2 µm², 124.0 mW.

Own checks
----------

Run by ``make signoff THREADS=6`` at 89ca9db in r7, after its sign-off: the cell mix (SLVT 8.4%, 5,193 of 61,783 cells; hold buffers 3.22%, 284.7 of 8,844.2 µm²; the keep-out empty), all 16 scan chains, the four-state run and the six proof files of ``make formal`` pass. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps, the worst 1.26 ps, setup of ``emu_rx_data[3]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS over the 42 pin shapes of each, the PLL in the notch, clk_core routed in 3.51 µm and rst_core_n in 22.24 µm, no router marker). The clock report fails at both corners on the schedule alone (1 macro pin at the slow corner, 11 at the fast one; insertion delay and skew pass), and the schedule table fails with 6 group-corner misses, so ``make signoff`` ended with status 1. ``.ci/run`` passed from a clean clone with an empty HOME at 3f2cb58 (CI inputs of 89ca9db) in 835 s.

Build s8: ``make signoff`` from an empty build folder at the release commit
---------------------------------------------------------------------------

In the session after release 1.5, build s8 was a clean clone at 89ca9db (release 1.5) with an empty build folder (``build`` a link to a new folder under ``/var/cache``), and ``make signoff THREADS=6`` ran there as one command, from 19:15 to 21:52 UTC, 157 minutes in all (the detailed route stage 1,509 s, the ECO's two rounds 2,302 s). Every stage equals build r7's, from the synthesized netlist to the GDS (sha256 1031f622..., ``make compare-builds``, runs/release-7-s8-compare.txt), and its 24 views equal r7's byte for byte, the SPEF files without their ``*DATE`` line. Its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them. Its own checks gave what r7's gave: the cell mix (SLVT 8.4%, hold buffers 3.22%, the keep-out empty), the 16 chains, the four-state run, the six proof files, the views check (1,624 func and 1,629 shift checks a corner within 5 ps) and the drop-in top (2,088 / 2,232 V7 cuts) pass, and the clock report (one item at each corner, the schedule) and the schedule table (6 group-corner misses) fail, so ``make signoff`` ended with status 2. This is the test of the release commit that release 1.5's record had not run.

Open after this run
-------------------

- The fast corner: 10 core-side pins 16.4 to 30.7 ps late, the USB ingress high write clock 21.9 ps early. The far branch's wire keeps its delay at the fast corner; taking its wire to the upper layers was tried once at the tree stage (run sched-branch, attempt 4) without moving it off M5.
- The credit loop: 61 / 11 registers outside 15 ps, the entries behind the gate clones up to 25.1 ps late.
- Bank pair 7 high at the slow corner, 16.9 ps late, and bank pair 7 low at 15.0 ps, on the edge.
