release-6: the ECO's clock-slew step and marker rounds, built twice on 6 threads
================================================================================

Run release-6 is release 1.4 (e808e41). It builds release-5's flow with four changes, all outside the RTL, the floorplan, the grid and the placement:

- f1e7a4e: the tree stage takes the leaf drivers in the order of their instance names rather than of their database handles; the ECO gives a register whose clock pin has more than 55 ps of slew at the typical corner (sign-off's timing table of the round's input, both modes) a clock gate of its own beside it, and runs another round while such a pin is left (``flow/eco_verdict.py``).
- 3b0d94d: the ECO writes the router markers that its round left (``build/uasp/reports/7_2_eco_markers.txt``), and another round follows while any is left.
- 7804295: the new gate's net is named apart from the gate (``eco_gate_1_gclk``). Named alike, sign-off's timing read each node of the net's parasitics as a pin of the gate and dropped it (64 STA-1652 warnings at the typical corner in build vb's second ECO, which was stopped).

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - How it was made
     - Result
   * - vb
     - a copy of release-5's build folder (c4), so that its synthesis to placement databases are release-5's; ``make gds THREADS=6`` at f1e7a4e from the tree stage on; its ECO was stopped twice (at 3b0d94d, and at 7804295 for the net name) and run again from the detailed route each time
     - this record
   * - r6b
     - a clean clone at 3b0d94d with an empty build folder, ``make gds THREADS=6``; stopped in its ECO and moved to 7804295, whose stage inputs up to the detailed route are 3b0d94d's, then ``make gds THREADS=6`` again from the ECO
     - every stage fingerprint equal to vb's, from the synthesized netlist to the ECO's first round (``1_synth`` to ``7_2_eco``); later stages below
   * - va
     - three trials of the early macro branch on a copy of c4's folder
     - run sched-branch

vb's and r6b's placed databases equal release-5's (c4's) byte for byte. The order change gave another tree from the same placed database (330 of 439 leaves hung on another driver, against 326 in release-5), and both builds gave that same tree. Stage times of r6b (s): tree 595, tree repair and shift hold 183, global route 457, detailed route 1,726.

The ECO
-------

Before the ECO, on sign-off's extraction of the detailed route: setup +1.8 ps and hold -7.3 ps (151 hold endpoints short in shift mode at the fast corner); the worst clock-pin slew at the typical corner was 58.3 ps on ``u_stream_scheduler.g_entry[12].u_entry.sequence_number[7]``, the same register as in release-5 (68.0 ps there).

Round 1 (vb and r6b alike): 9 delay buffers taken out ahead of late macro taps (8 pins late with none to take out, as in release-5), the one register over 55 ps on a clock gate of its own (``eco_gate_1``), 7 buffers for 30 slew pins, 4 x1 drivers sized to x2, and 940 hold buffers before 646 endpoints, 632 of them macro inputs (staging bank pairs 5 and 6 and the emulator transmit FIFO). Its detailed route stopped once on DRT-1231 (``u_emu_tx_port.emu_tx_data[54]``'s scan input had no access point), ran again with that cell's and its neighbours' nets unwired, and ended with 157 markers (45 shorts, 48 metal spacing, 33 end-of-line keep-out, 22 cut spacing; 80 of them on M3, many between a net and a staging macro or the supply beside the macros' lower edges), which both marker rounds left as they were. Its sign-off check passed at the 3 ps margin: setup +26.4 ps, hold +3.7 ps, worst clock-pin slew 46.0 ps at the typical corner. Up to 3b0d94d the ECO would have ended there, with the markers.

Round 2 started from round 1's filled database: no macro tap, clock pin or slew pin to mend, one x1 driver sized, 14 hold buffers before 15 endpoints, 25 cells changed and 45 nets routed again. Its route ended with no marker, the 157 included. Sign-off's check of it passed: setup +26.4 ps, hold +8.0 ps. The ECO ended after two rounds (86 minutes in r6b, about 24 of them in round 1's two marker rounds, which changed nothing). Stage times of r6b (s): synthesis 111, floorplan 16, grid 57, placement 309, tree 595, tree repair and shift hold 183, global route 457, detailed route 1,726, ECO 5,134, final 30, GDS 16; 145 minutes to the GDS.

vb and r6b are equal at every stage (runs/release-6-compare.txt, ``make compare-builds``), the GDS included (sha256 df375085d9aa65d4d6370ee71ec659d4564168fe607d89c97a702db9a038f4c3, dated 2000-01-01), and ``make views`` in each gave byte-equal views (the LEF, every Liberty view, the netlist, the schedule table and the GDS compared by sha256).

Sign-off
--------

``signoff run signoff/uasp.toml --record`` at e808e41 in vb (the views copied into the checkout first): SIGNOFF PASS, 29 checks passed, ``rebuilt`` (17 of 17), ``clocks`` (worst clock-pin slew 46.0 ps at the typical corner, 0 of 10,158 pins over 60 ps), ``slack``, ``electrical``, ``drc`` (258 rules), ``lvs``, ``routing`` (no short, no open), ``ir`` and ``equiv`` among them; frozen, antenna, levels, faults and record not applicable (the run wrote the record: runs/signoff.csv, whose figures moved by under 1% from release-5's but for hold, 3.3 to 8.0 ps). ``make signoff`` was not run at e808e41; its parts were run one by one in vb, as below. ``signoff run signoff/uasp.toml --release`` at e808e41 in r6b, its checkout moved there from 7804295 after ``make views`` (its views byte-equal to vb's): SIGNOFF PASS, 30 checks passed, ``record`` (16 of 16 figures within the record written by vb's run) and ``rebuilt`` (17 of 17) among them; frozen, antenna, levels and faults not applicable. Commit e808e41 is release 1.4.

Own checks
----------

Run in vb after the views, each as ``make signoff`` runs it: the cell mix (SLVT 8.3%, hold buffers 3.21%, the keep-out empty), all 16 scan chains, the four-state run and the six proof files of ``make formal`` pass. The views check passes in both modes at the slow, typical and fast corners (1,624 func and 1,629 shift checks a corner within 5 ps, the worst 1.26 ps, setup of ``emu_rx_data[5]`` at the slow corner), and so does the drop-in top (2,088 V7 cuts on VDD and 2,232 on VSS over the 42 pin shapes of each, the PLL in the notch, clk_core routed in 3.51 µm and rst_core_n in 22.24 µm, no router marker). The clock report fails on the skew schedule at both corners, and ``make views`` fails at its schedule table (9 group-corner misses), as in release-5.

Figures
-------

.. list-table:: run release-6 on sign-off's extraction of the final layout
   :header-rows: 1

   * - Item
     - Measured
   * - Setup, func, slow corner
     - +26.4 ps (``g_entry[5].state[2]`` to ``g_entry[14].need[1]``; runs/release-6-paths.txt)
   * - Hold, fast corner, both modes
     - +8.0 ps (bank pair 3's ``write_data[102]`` to its ``u_high`` macro's ``wd_in[38]``)
   * - clk_core, slow corner
     - 261.0 / 284.6 / 331.4 ps (earliest, mean, latest), skew 70.4 ps, trunk 115.9 ps
   * - clk_core, fast corner
     - 190.1 / 207.7 / 235.7 ps, skew 45.7 ps, trunk 84.7 ps
   * - Other clocks
     - at most 286.9 ps latest and 18.7 ps of skew (clk_usb)
   * - Macro schedule (30 pins)
     - slow: 8 misses, core-side pins 23.0 to 29.8 ps late (bank pairs 3 low, 5, 6 low and 7, both emulator FIFOs' core-side clocks); fast: 12 misses, 11 core-side pins 15.2 to 36.6 ps late and the USB ingress high write clock 21.9 ps early
   * - Schedule table
     - 9 group-corner misses: staging banks (6 slow, 9 fast), core-side FIFOs (2, 2), strip-side FIFOs (fast, 1), crossbar (72 of 256 slow, up to 20.6 ps early; 16 fast), credit loop (60 of 1,013 slow, up to 27.2 ps late; 9 fast)
   * - Clock-pin slew, typical corner
     - 46.0 ps (``g_entry[4].sequence_number[4]``)
   * - Cells
     - 62,271 standard cells, 8,880.2 µm², SLVT 8.3%, hold buffers 3.21%
   * - Power, IR drop
     - 124.1 mW; 1.92% (VDD) and 1.95% (VSS), fed only at the 42 M7 pin shapes of each net

Against release-5 the core tree has 18.6 ps of room under 350 ps at the slow corner (13.5 ps there); the tree differs from release-5's only through the order of the leaf drivers, so that gain is not a designed one. The schedule misses are those of release-5, a few ps worse at the slow corner (23.0 to 29.8 ps late against 18.4 to 35.6).

CI
--

``.ci/run`` passed from a clean clone at e808e41 with an empty HOME in 982 s (``make ci``: the function checks, the flow through placement, the early sign-off and the floorplan check).

Noticed and left alone
----------------------

- The ECO's new gate code and the tree stage's gate clones share their shape (``duplicates``: flow/eco.tcl and flow/clock_leaves.tcl); folding them into one procedure would change a tree-stage input and rebuild from the tree, so it was left.

- The ECO's 940 hold buffers of round 1 went mostly (632) to macro inputs of bank pairs 5 and 6 and the emulator transmit FIFO, and the markers that round 1 left lay beside those macros' lower edges. Whether the hold buffers' placement caused the DRT-1231 stop was not traced.
- Each marker round of round 1 took about 12 minutes and changed nothing; the next ECO round cleared every marker.
- ``make views`` exits with an error whenever the schedule table fails, although the views themselves are built; a script that waits on its status, as one did here, takes the views for missing.
