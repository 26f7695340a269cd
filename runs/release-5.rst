release-5: the M7 supply pins and the tree with gates at the leaf level, built from empty folders
==================================================================================================

Run release-5 builds the flow that carries the M7 supply pins (2bbd7dc, runs supply-1 and supply-2) and the core tree of run tree-exp-5 from empty build folders on 6 threads, makes its views, and judges it with ``make signoff``. It was meant as release 1.4. Sign-off failed on one register's clock-pin slew, so it is not a release, and release 1.3 (55c1a7d, run release-4) stays the signed-off release.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit of its stage inputs
     - What ran
     - Result
   * - c1
     - 2bbd7dc (M7 pins, route-23's tree)
     - ``make gds THREADS=6``, stopped in the tree's repair stage
     - the tree stage put the core register mean at 359.0 ps, against 327.6 ps in supply-2's 4-thread build of the same inputs (run tree-exp-5)
   * - c2 and c3
     - fbb9e3c (gates at the leaf level, legs on the macro branch)
     - ``make gds THREADS=6`` in two clones, started together
     - equal at every stage up to the tree's repair (``make compare-builds``); c3 stopped there to free its threads. c2's tree stage estimated 373.5 ps at the latest register (a leaf driver with leaves 128 µm apart), its route before the ECO read -68.8 ps of setup on sign-off's extraction, and its ECO's first round left 1,155 router markers after a DRT-1231 retry, which its second round cleared. c2 was stopped there.
   * - c4
     - f1d27b6 (leaf drivers with room to spare)
     - ``make gds THREADS=6`` from an empty folder, then ``make views`` at 1e57cb0, then ``make signoff THREADS=6`` at c5fd610, which adds the views
     - this record
   * - c5
     - c5fd610
     - ``signoff run signoff/uasp.toml --release`` on a copy of c4's build folder
     - see Sign-off
   * - rp
     - 1e57cb0
     - ``make cts THREADS=6`` in a fresh folder holding c4's synthesis to placement databases, two hours after c4's tree stage
     - both tree stages equal c4's fingerprints (``5_1_cts_tree``, ``5_cts``)

Stage times of c4 (s): synthesis 114, floorplan 20, grid 57, placement 292, tree 528, tree repair and shift hold 170, global route 454, detailed route 1,752, ECO 1,451 (one round), final 30, GDS 16; 81 minutes to the GDS. c4's placed database is byte for byte c2's, and c2's and supply-2's (4 threads) too.

Before the ECO, on sign-off's extraction of the detailed route: setup +12.8 ps and hold -6.5 ps. The ECO's one round took 8 delay buffers out ahead of late macro taps (8 more were late with none to take out: bank pairs 3 low, 5, 6 low and 7, and both emulator FIFOs' core-side clocks, 18.6 to 37.0 ps), buffered 3 nets for slew, sized 8 x1 drivers on near-critical paths to x2, and put 929 hold buffers before 682 endpoints. Its route ended with no router marker, and its sign-off check passed at the 3 ps margin: setup +26.0 ps, hold +3.3 ps.

Sign-off
--------

``make signoff THREADS=6`` at c5fd610 in c4: SIGNOFF FAIL, 28 checks passed, two failed.

- ``clocks``: at the typical corner, in both modes, the clock pin of ``u_stream_scheduler.g_entry[12].u_entry.sequence_number[7]`` has 68.0 ps of slew, over the 60 ps limit (1 of 10,158 pins). Its clock gate clone ``u_icg_4`` drives two registers 46 µm apart from their centre, 33 µm from this one, because the tree stage clusters a gate's registers within 30 µm of the cluster's centre rather than of the gate.
- ``record``: the excepted endpoints are 47,820, against 47,344 recorded in runs/signoff.csv for release 1.3.

Every other check passed, ``rebuilt`` (17 of 17 committed views equal to those built), ``ir``, ``drc``, ``lvs``, ``equiv`` and ``slack`` among them. ``signoff run signoff/uasp.toml --release`` at c5fd610 (c5, on a copy of c4's build folder) gave the same verdict with the same two failures. ``signoff run signoff/uasp.toml --record`` there then renewed runs/signoff.csv, whose figures were older than release 1.3's (cell area 9,047.7 µm², hold -0.4 ps, setup +7.6 ps), and ended in SIGNOFF FAIL on ``clocks`` alone, with ``record`` not applicable. The record check had failed at 1.0% of drift, where ``signoff help project`` gives 2%; that was not traced further.

The project's own checks in the same ``make signoff``: the cell mix, all 16 scan chains (256 bits each), the four-state run, the six proof files of ``make formal`` (each with its control and reach tasks failing as they must), the views check in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner, the worst 1.28 ps, setup of ``emu_rx_data[2]`` at the slow corner) and the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS over the 42 pin shapes of each, the PLL in the notch, clk_core routed in 3.51 µm, no router marker) pass. The clock report and the schedule table fail on the skew schedule (Figures).

Figures
-------

.. list-table:: run release-5 on sign-off's extraction of the final layout
   :header-rows: 1

   * - Item
     - Measured
   * - Setup, slow corner
     - +26.0 ps, ``g_entry[14].state[2]`` to ``g_entry[14].final_tag[4]`` (runs/release-5-paths.txt)
   * - Hold, fast corner, both modes
     - +3.3 ps, bank pair 2's ``write_data[7]`` to the ``u_low`` macro; slow corner +30.9 ps (func) and +9.4 ps (shift)
   * - Cells, area
     - 62,119 standard cells, 8,882.2 µm² (54.0% with the macros)
   * - Power, IR drop
     - 124.1 mW (107.8 mW in the macros); 1.92% (13.4 mV) on VDD and 1.95% (13.6 mV) on VSS, each net fed only over its 42 pin shapes on M7
   * - Clock-pin slew, typical corner
     - 68.0 ps on one pin (limit 60)
   * - Wire
     - 726,771 µm, 711,371 vias, no router marker; the kit's deck: 32,987 markers in the 15 rules that stock blocks break too, none beyond
   * - clk_core, slow corner
     - 261.4 / 287.6 / 336.5 ps (earliest, mean, latest), skew 75.1 ps, trunk 117.6 ps
   * - clk_core, fast corner
     - 190.7 / 210.3 / 240.3 ps, skew 49.7 ps, trunk 86.2 ps
   * - Other domains
     - at most 286.0 ps and 18.3 ps of skew at either corner
   * - Macro schedule (30 pins)
     - slow: 8 misses, core-side pins 18.4 to 35.6 ps late; fast: 11 misses, 10 core-side pins 16.1 to 41.6 ps late and the USB ingress high write clock 22.3 ps early
   * - Schedule table
     - 9 group-corner misses: staging banks (6 slow, 8 fast), core-side FIFOs (2, 2), strip-side FIFOs (fast, 1), crossbar (78 of 256 slow, up to 20.2 ps early; 26 fast), credit loop (60 of 1,013 slow, up to 23.9 ps late; 2 fast)
   * - Cell mix
     - SLVT 8.2% (5,121 of 62,119), hold buffers 3.04% (270.3 µm²), keep-out empty
   * - Scan, four-state
     - all 16 chains flush (256 bits each); four-state run passes

The clock and schedule figures are ``scripts/clock_report.tcl`` and ``scripts/schedule_table.tcl`` on sign-off's extraction. Against release 1.3 (run release-4) the core tree now meets both limits at both corners (362.3 ps and 82.4 ps of skew there at the slow corner), with 13.5 ps of room under 350 ps, short of the 20 ps aimed at; the macro schedule misses more pins at the slow corner (8 against 4) and fewer at the fast one (11 against 21); the credit loop group has far fewer registers off (60 against 340 at the slow corner) and the crossbar far more (78 against 2).

Not run or not finished
-----------------------

- A second build of f1d27b6 from an empty folder was not made; the repeat of the tree stage by ``make`` in run rp is the only comparison for c4.
- The ECO fix for the clock-pin slew was run on a copy of c4's folder (run eco-gates-1); it is not part of this run.
