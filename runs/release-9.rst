release-9: gate clones for the far registers of a gated leaf
=============================================================

On release-8's final database the four latest core registers were scheduler entry 2's ``sequence_number[2]``, ``[3]``, ``[6]`` and ``[7]``, at 336.5 ps at the slow corner, 23.4 ps after every other core register (313.1 ps). They set ``clk_core``'s insertion delay and its skew of 76.2 ps. Before the ECO they came at 304.3 ps. The ECO's leaf split, which gives the sinks more than 35 um from their leaf driver a buffer of their own, had put them on a ``BUFx8`` (``eco_leaf_split_0``) below their gate clone, ``g_entry[2].u_entry.u_gate.u_icg_8``. The split buffer stood beside them, 34 um from the gate, and the stage from the gate's output to their clock pins took 41.5 ps. Entry 4's ``sequence_number[2]`` and ``[3]`` sat on a second such buffer, at 307.2 ps.

The split hangs below the leaf driver so that only the leaf net is routed again. For an ungated leaf that costs a buffer's delay, and for a gated leaf it costs the gate's stage as well. Since f8c4304 the far sinks of a gated leaf take a clone of their gate, set at their centroid, as the ECO's clock-slew step does for registers over the slew limit (``flow/eco.tcl``). The clone also takes the gate's registers that lie nearer to the centroid than to the gate. The rest of the ECO is release-8's.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - v10
     - a copy of build v8's folder (release-8), whose stages up to the detailed route build s9 made from an empty folder; at f8c4304 ``make gds THREADS=6`` ran the ECO and the stages after it; ``make views`` at b2d4fb3 (``VIEWS_RUN := release-9``), ``signoff run --record`` there, and ``make signoff THREADS=6`` at 06e1d12
     - this record
   * - v10b
     - a copy of build s9's folder; at 108fd35, whose stage inputs are f8c4304's, ``make gds THREADS=6``, then ``make views`` at bc38cd3 and ``signoff run --release`` at 06e1d12
     - every stage equal to v10's, the GDS included (sha256 80c4debc927e5ff57794af6f22a9913ee45a7ab2deb09618c1602b64adb50c09, dated 2000-01-01), and its views byte for byte (runs/release-9-compare.txt)

The ECO took 3,154 s in v10 in two rounds, while other runs shared the machine.

The ECO
-------

Round 1 found entry 2's gate ``u_icg_8`` and entry 4's gate ``u_icg_4`` with sinks beyond 35 um and gave them clones of 8 and 7 registers (``eco_gate_1`` and ``eco_gate_2``). No leaf was split. The clock-slew step gave entry 12's ``sequence_number[7]`` (58.3 ps) a gate of its own, as before. The schedule step made release-8's edits. 458 cells were added, resized or moved and 875 nets routed again, with no router marker. Sign-off's check of round 1 gave setup +23.4 ps and hold -2.5 ps at the fast corner (the pipe unit's ``sts_stream[11]`` to ``sts_data[0]`` scan input, as in release-8), and no clock pin over 55 ps. In release-8, entry 4's ``sequence_number[4]`` read 55.6 ps after round 1 and took a gate clone in round 2. Round 2 put hold buffers before the listed endpoints (33 cells, 73 nets, no router marker), and sign-off's check of it passed at the 3 ps margin, with setup +27.1 ps and hold +8.1 ps.

Results
-------

On sign-off's extraction of each final database (``scripts/clock_report.tcl``, ``scripts/schedule_table.tcl`` and sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8
     - release-9
   * - ``clk_core`` at the slow corner, earliest / mean / latest, ps
     - 260.3 / 284.9 / 336.5
     - 260.4 / 284.9 / 313.0
   * - ``clk_core`` skew, slow / fast, ps
     - 76.2 / 51.8
     - 52.7 / 42.4
   * - ``clk_core`` latest at the fast corner, ps
     - 240.2
     - 230.8
   * - Room under the 350 ps and 80 ps limits at the slow corner, ps
     - 13.5 and 3.8
     - 37.0 and 27.3
   * - Setup / hold slack, ps
     - +23.7 / +8.0
     - +27.1 / +8.1
   * - Macro pins outside 15 ps, slow / fast
     - 0 / 6
     - 0 / 6
   * - Credit loop registers outside 15 ps, slow / fast
     - 71 / 9 (latest +28.0 ps)
     - 72 / 9 (latest +28.0 ps)
   * - Credit loop, setup into / out of the entries, slow, ps
     - 23.7 / 29.2
     - 41.9 / 50.5
   * - Crossbar registers outside 15 ps, slow / fast
     - 0 / 0
     - 0 / 0
   * - Schedule table, group-corner misses
     - 4
     - 4
   * - Cell area, µm², and power, mW
     - 8,834.9 and 124.1
     - 8,834.8 and 124.1

Entry 2's four far registers now come at 286.2 to 286.7 ps and entry 4's two at 285.3 ps, beside the register mean of 284.9 ps, on clones set beside them. The latest core register is now entry 11's ``din_count[1]`` at 313.0 ps, which release-8 also had at 313.1 ps. At the fast corner the six core-side pins stay 18.4 to 30.2 ps late of their -55 ps offset (bank pairs 3 low, 6 high and 7, both emulator FIFOs), within 0.4 ps of release-8. The credit loop is unchanged within 0.1 ps, since the split registers are not in it.

Sign-off
--------

``signoff run signoff/uasp.toml --record`` at b2d4fb3 in v10: SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and record not applicable (the run wrote the record, runs/signoff.csv, committed at 06e1d12). ``make signoff THREADS=6`` at 06e1d12 in v10 found every stage and the views up to date by content. Its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, among them ``record`` (16 of 16), ``rebuilt`` (17 of 17), ``clocks`` (worst clock-pin slew 46.1 ps at the typical corner, ``g_entry[5].need[3]``), ``slack`` (setup +27.1 ps, ``g_entry[13].state[2]`` to ``u_pool.next_slot[11][1]``; hold +8.1 ps at the fast corner in both modes, the resequencer's ``answer_valid`` to the scan input of ``u_staging_queue.entry[0][48]``; runs/release-9-paths.txt), ``ir`` (1.93% on VDD, 1.96% on VSS, fed only at the M7 pins), ``drc``, ``lvs``, ``routing``, ``equiv`` and ``coverage`` (97.5% of lines, 96.5% of branches). Frozen, antenna, levels and faults were not applicable. Figures: 61,634 standard cells after routing, 8,834.8 µm², 124.1 mW. ``signoff run signoff/uasp.toml --release`` at 06e1d12 in v10b, after its ``make views``: SIGNOFF PASS, 30 checks (``record`` 16 of 16, ``rebuilt`` 17 of 17), in 1,948 s.

Own checks
----------

Run by ``make signoff THREADS=6`` at 06e1d12 in v10, after its sign-off: the cell mix (SLVT 8.4%, 5,194 of 61,634 cells; hold buffers 3.22%, 284.7 of 8,834.8 µm²; the keep-out empty), all 16 scan chains, the four-state run and the six proof files of ``make formal`` pass. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps, the worst 1.27 ps, setup of ``emu_rx_data[3]`` at the slow corner in shift mode), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS over the 42 pin shapes of each, the PLL in the notch, no router marker). The clock report passes at the slow corner (``clk_core`` 260.4 / 284.9 / 313.0 ps, skew 52.7 ps, trunk 115.9 ps) and fails at the fast corner on the schedule alone (188.4 / 207.8 / 230.8 ps, skew 42.4 ps, 6 macro pins outside 15 ps). The schedule table fails with 4 group-corner misses, so ``make signoff`` ended with status 2. ``.ci/run`` passed from a clean clone with an empty HOME at 06e1d12 in 1,229 s, beside other runs.

Build s10
---------

Release 1.7's commit was built again as one command from an empty build folder on a newly set up machine of the same kind: a clean clone at 06e1d12, build/ linked to an empty folder, ``make signoff THREADS=6``, 203 minutes beside other runs. Every stage's fingerprint equals the one recorded for v10 and v10b, the GDS included (80c4debc...), by the comparison in runs/release-9-s10-compare.txt, whose header gives the command (v10's folder is not on that machine). Its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, ``record`` (16 of 16) and ``rebuilt`` (17 of 17 committed views equal to those built) among them. Its own checks gave v10's results: the clock report passes at the slow corner and fails at the fast one on the schedule, the schedule table fails with 4 group-corner misses, and the cell mix, all 16 scan chains, the four-state run, the six proof files, the views check in both modes at three corners and the drop-in top pass, so ``make signoff`` ended with status 2.

Open after this run
-------------------

- The fast corner: 6 core-side pins 18.4 to 30.2 ps late (bank pairs 3 low, 6 high and 7, both emulator FIFOs' core-side clocks). The far path's wire keeps its delay at the fast corner, and neither a layer range nor wider wire on M6 and M7 took it out in an ECO (run branch-wire-1).
- The credit loop: 72 / 9 registers outside 15 ps, up to 28.0 ps late, behind gate clones at the far ends of two south-band level-5 nets. More leaf drivers spread the whole tree (run tree-spare-1).
- Release 1.7's commit was not built as one command from an empty build folder in this run. Build s10 did so later (above).

Noticed, left alone
-------------------

- ``flow/eco_hold.tcl`` still lists the data pins of a gated leaf's far registers with the leaf split's 15 ps allowance, although those registers now take a gate clone, which adds no stage. The allowance can only add hold buffers there. Round 1 listed 3 such data pins at the fast corner in each mode.
- The ECO's stage time was 3,154 s against 2,301 s in release-8, since trial runs shared the machine.
