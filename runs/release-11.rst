release-11: the mended RTL on the specification's outline
==========================================================

Run release-10 laid out the mended RTL from synthesis and failed sign-off on the die area alone: ``flow/floorplan.tcl`` solved the width for 53% utilization, and the mended RTL's two age matrices took it one 1.08 µm step past 169.56 µm. Since 181d3a3 the floorplan holds the width at 169.56 µm, so the die is the specification's 169.56 x 254.34 µm (43,125.9 µm²) and the mended netlist starts at 54.3% (trial die-cap-1 judged this at global route). This run lays it out to the GDS, builds it twice, and signs it off.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - t1
     - trial die-cap-1's folder: synthesis to global route made at c3b6006 with runs/die-cap-1.patch, whose stage inputs are 181d3a3's; ``make gds THREADS=6`` and ``make views`` at 023cf33, which found every stage to the global route up to date by content; ``signoff run --record`` at 41ef11b
     - this record
   * - b2
     - a clean clone at 023cf33 with an empty build folder; ``make gds THREADS=6`` and ``make views``, beside t1
     - equal to t1 at every stage, the GDS included (4bf02513...), and its 17 views equal to the committed ones byte for byte (runs/release-11-compare.txt)

t1's folder had no OpenROAD-flow-scripts work folder, since its synthesized database came from another build, so the final stage could not write its DEF there and the GDS merge could not write its log. The folders were made by hand in t1 and the two stages run again; a clean build (b2) makes them in synthesis. Build b2 took 233 minutes to its views beside t1 and CI: synthesis 155 s, placement 472 s, the tree 837 s and its repair 349 s, global route 804 s, detailed route 2,470 s, the ECO 6,830 s in two rounds, and the views 1,610 s. In t1 detailed route took 2,219 s, the ECO 7,064 s and the views 1,478 s.

The ECO
-------

Round 1, as in release-10, made the schedule step's edits and put delay buffers before the listed hold endpoints. Its detailed route stopped once on a flop's scan-enable pin without an access point (DRT-1231, ``u_usb_egress.u_sts_fifo.g_entry[2].word[48]``), and the retry, with the wires of the 6 nets beside that pin taken out, left 118 router markers that neither of the two marker rounds cleared. Sign-off's check of round 1 found hold 0.7 ps at the fast corner in both modes (``u_resequencer.u_receiver.status_data[35]`` to ``request_count[3]``), under the 3 ps margin, so round 2 followed. Its route left no marker and met the margin in both modes at every corner.

The same round put a slew buffer on a clock leaf. ``clknet_leaf_281_clk_core_regs`` drives registers of the command store's read data and the receiver's request count, which lie far apart; the leaf split hung 4 of them, more than 35 µm from the leaf driver, on ``eco_leaf_split_0``, and the detailed route had read 86.6 to 91.4 ps of clock-pin slew at the typical corner on 11 of them. The slew step then put a ``BUFx4_ASAP7_75t_L`` beside those pins on the leaf net and another on the split buffer's net, its fixed signal buffer, so four registers are clocked through the leaf driver, two LVT buffers and the split buffer: 379.5 to 379.8 ps at the slow corner, 101 ps after the leaf driver and 91 ps after the register mean. That takes ``clk_core`` over the 350 ps insertion limit and its spread over 80 ps at the slow corner (Results). Sign-off has no bar on insertion delay or spread, and its clock-pin slew passes (worst 53.3 ps at the typical corner, ``g_entry[9].last_request``).

Results
-------

On sign-off's extraction of the final database (``scripts/clock_report.tcl``, ``scripts/schedule_table.tcl``, ``scripts/cell_mix.tcl`` and sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-10
     - release-11
   * - Die, µm
     - 171.72 x 257.58
     - 169.56 x 254.34
   * - ``clk_core`` at the slow corner, earliest / mean / latest, ps
     - 265.2 / 286.9 / 314.9
     - 266.5 / 288.6 / 379.8
   * - ``clk_core`` skew, slow / fast, ps
     - 49.7 / 35.9
     - 113.3 / 71.3
   * - ``clk_core`` latest at the fast corner, ps
     - 227.1
     - 265.7
   * - ``clk_core`` trunk, slow / fast, ps
     - 118.2 / 86.5
     - 113.9 / 82.8
   * - Other domains, latest and widest spread, ps
     - 293.0 and 18.0
     - 291.1 (``clk_usb``) and 20.3 (``clk_usb``, slow)
   * - Setup / hold slack, ps
     - +28.6 / +6.8
     - +22.4 / +4.2
   * - Macro pins outside 15 ps, slow / fast
     - 0 / 8
     - 3 / 4
   * - Credit loop registers outside 15 ps, slow / fast
     - 100 / 14 of 1,036 (latest +28.0 ps)
     - 63 / 8 of 1,036 (latest +45.0 ps)
   * - Crossbar registers outside 15 ps, slow / fast
     - 19 / 1
     - 15 / 20
   * - Schedule table, group-corner misses
     - 6
     - 7
   * - Cells after routing and standard-cell area, µm²
     - 66,030 and 9,414.8
     - 66,152 and 9,430.1
   * - Cells added for hold, share of standard-cell area
     - 3.51% (330.5 µm²)
     - 3.36% (317.1 µm²: resizer 282.3, ECO 33.6, root delay chains 1.2)
   * - SLVT share of cells
     - 7.9%
     - 8.2% (5,398 of 66,152)

Without the four registers behind the two slow buffers, ``clk_core``'s latest register at the slow corner is 333.6 ps (scheduler entry 3's ``outstanding`` bits), within 350 ps. The macro pins that miss are bank pair 7 (high and low, 15.8 and 16.5 ps late) and the emulator receive FIFO's read clock (18.7 ps early) at the slow corner, and bank 3 low, bank 6 low and bank pair 7 (21.4 to 36.6 ps late) at the fast corner. No closure work on the schedule was done in this run; its causes are those that runs release-7 to release-10 found.

Sign-off
--------

``signoff run signoff/uasp.toml --record`` at 41ef11b in t1 ended in SIGNOFF PASS after 4,383 s beside b2: 29 checks passed, and frozen, antenna, levels, faults and record were not applicable (the run wrote the record, runs/signoff.csv). Among them ``goals`` (the die 43,126 µm², at most 43,126 µm²; the bench's 64 packet cycles), ``rebuilt`` (17 of 17 committed views equal to those built), ``slack`` (setup +22.4 ps at the slow corner, ``u_stream_scheduler.dout_state[4]`` to the enable of entry 7's clock gate clone ``u_icg_5``; hold +4.2 ps at the fast corner in both modes, ``u_staging_buffer.g_bank[7].u_bank.address[3]`` to the bank 7 high macro's ``addr_in[3]``, whose clock pin is 35.8 ps late at that corner; +22.8 ps at the slow corner; runs/release-11-paths.txt), ``clocks`` (worst clock-pin slew 53.3 ps at the typical corner, ``g_entry[9].last_request``, against release-10's 45.6 ps), ``ir`` (2.07% on VDD, 2.15% on VSS, 15.0 mV, fed only at the 42 M7 pin shapes of each net; release-10: 1.61% and 1.52%), ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim``, ``rtl``, ``bench``, ``coverage`` (97.9% of lines, 97.2% of branches) and ``mutants`` (27 of 30, 26 by the design's own bench, the limit at a release; 20 of 20 in control logic). Figures: 59,238 synthesized cells as sign-off counts them, 66,152 placed cells in 9,430.1 µm², 55.3% utilization of the core, 780,130 µm of wire, 125.5 mW.

At the release commit 08b47cc, ``signoff run signoff/uasp.toml --release`` in t1 ended in SIGNOFF PASS with 30 checks, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them, in 3,616 s. ``make signoff THREADS=6`` in b2 at 08b47cc found every stage and the views up to date by content; its ``signoff run signoff/uasp.toml`` ended in SIGNOFF PASS with 30 checks, ``record`` (16 of 16) and ``rebuilt`` (17 of 17) among them, and its schedule table and clock report failed as in t1. Its cell mix, 16 scan chains, four-state run and six proof files (``make formal``: entry_gate, ingress_push, pipe_head, rx_relock, sender_frames and tx_stray) passed, and so did its views check in both modes at three corners and its drop-in top; ``make signoff`` ended with status 2 after 4,998 s, on the clock report and the schedule table.

Own checks
----------

Run in t1 on the final database: the cell mix passes (figures above; the keep-out empty), all 16 scan chains flush, and the four-state run finds no control output unknown. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps; the worst 4.61 ps, setup of ``usb_dout_stream[1]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS over the 42 pin shapes of each, no router marker). The clock report fails at the slow corner on ``clk_core``'s insertion delay and spread (above) and on 3 scheduled sinks, and at the fast corner on 4 scheduled sinks; the schedule table fails with 7 group-corner misses. ``make formal`` was not run in t1; the RTL is release-10's, where its six files passed.

``.ci/run`` passed from a clean clone with an empty HOME at cbbfe2f, whose CI inputs are the head's, in 3,675 s on 3 of the 15 cores beside the two builds.

Open after this run
-------------------

- ``clk_core``'s insertion delay and spread at the slow corner: 379.8 ps and 113.3 ps against 350 and 80 ps, from the ECO's signal slew buffers on a clock leaf (above). The next change is in ``flow/eco.tcl``: a clock net's slew repair takes a clock buffer of the leaf split's kind, and a leaf whose far sinks the split has already moved is judged again before it gets another buffer. It needs the ECO and later stages again (about 2.5 hours with the views).
- The skew schedule (above; signoff/pending).

Weaknesses found
----------------

- The final and GDS stages write into OpenROAD-flow-scripts' work folder, which only synthesis makes, so a build folder seeded with another build's synthesized database stops there.
- ``flow/eco.tcl`` repairs clock-pin slew with the same LVT ``BUFx4`` as signal slew.
