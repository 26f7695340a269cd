# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

## Release 1.3

Release 1.3 is commit 55c1a7d. Its database is that of run release-4: two clones of 5bd0498, whose stage inputs 55c1a7d shares, ran `make gds THREADS=6` from empty build folders at the same time, and every stage of one equals the other's, from the synthesized netlist to the GDS (runs/release-4-compare.txt, `make compare-builds`). 55c1a7d adds the views that this database gives. In the first clone, moved to 55c1a7d, `make signoff THREADS=6` found every stage and the views up to date by content and ran sign-off and the project's own checks; in the second, `signoff run signoff/uasp.toml --release` judged its own database against the committed views.

Release 1.2's figures were not reproduced from its commit on another machine of this kind: a build there from an empty build folder departed from route-23 before the ECO and failed hold by 2.2 ps at the fast corner. On this machine two such builds equalled route-23 at every stage (run rebuild-1), so the departure follows the host, and its cause is not located. Since then every stage writes a fingerprint of its database and the host, the ECO runs in rounds on sign-off's own extraction until setup and hold hold 3 ps in both modes at every corner (release-4 needed two), and the GDS carries fixed dates, so its checksum can be matched.

Run release-4 ended in SIGNOFF PASS with 30 checks, both modes and every corner, `rebuilt` among them (17 of 17 committed views equal to those built), and `signoff run signoff/uasp.toml --release` at 55c1a7d in SIGNOFF PASS with 30 checks (1,433 s for its longest check). Setup is +26.3 ps and hold +5.1 ps on sign-off's extraction. The shift-mode views now time every port: up to 1.2 they had no arcs at nine scan ports and 132 command inputs, because OpenSTA drops a clock gate's rising arc under `scan_enable` unless the gate's Liberty condition is blanked as sign-off blanks it (run views-4). Of the project's own checks, the cell mix, all 16 scan chains, the four-state run, the six proof files of `make formal` and the views check in both modes at every corner pass. Three fail, each listed in signoff/pending: the clock report (clk_core's insertion delay and skew at the slow corner, and the schedule at both corners), the schedule table, and the drop-in top's join to the block's supplies. `make signoff` therefore ended with status 1. By the project's own rule, which asks for SIGNOFF PASS and every own check passed, the block is not signed off.

Open in 1.3, each with its best figure:

- The core tree (signoff/pending). At the slow corner `clk_core`'s latest register comes at 362.3 ps and its registers spread over 82.4 ps, over the 350 and 80 ps targets, where route-23 had 345.7 and 61.6 ps on the same tree stage. The latest registers are those of scheduler entry 0, behind its clock gate, whose gated root is routed at the minimum rule among the signals and took a longer path in this route than in route-23's, as it had in route-24 (run supply-1). Taking the scheduler's gates into the register tree brought the latest register to 335.2 and 341.1 ps at the tree stage in two builds, but widened the spread and the fast-corner misses, so it is not released (run tree-exp-4).
- The skew schedule (signoff/pending). The schedule table now judges every group at both corners. At the slow corner four staging macro pins (bank pairs 3, 6 and 7) come 17 to 20 ps late, two crossbar registers 15.7 ps early, and 340 of the credit loop's 1,013 registers lie outside 15 ps of the mean (the pick, grant, release and pool registers up to 18.8 ps early beside the clock entry, and entry 0's registers up to 62.6 ps late). At the fast corner the clock report counts 21 macro pins outside 15 ps: 20 core-side pins at -40.0 to -14.8 ps against -55 ps, because the early branch's long net keeps its delay there (run schedule-corners-1), and the USB ingress high write clock at -21.0 ps against 0. The schedule table counts the pin at exactly 15.0 ps as inside, and 111 credit loop registers outside.
- A top cannot reach the block's supplies (signoff/pending). The supply pins are still the M6 straps under the block's M7 signal routing (PDN-0006 in the drop-in top). M7 pins over the macros only, at 8.1 µm within each macro and reachable from M8 straps at most 16 µm apart, were built and judged up to the tree stage and global route (run supply-1, 2.1% drop estimated at the pins, the drop-in top joining every pin), and routed in run supply-2, whose tree before the ECO read 337.7 ps and 67.0 ps of skew at the slow corner on sign-off's parasitics. Its ECO had not finished when this release was recorded, so those pins are not released.
- The rebuild on another host departed from this machine's builds; the flow now closes such a build by ECO rounds, but no second host was available to show it.
- Mutant 0's proofs rest on two clock ratios and on latency models that the plan states as design assumptions, not requirements (run mutants-4). Sign-off's mutant check does not read the proofs, and at a release it counts only the design's own bench, which catches 26 of 30 (the limit).
- The views check compares the views with flat timing of the same block on the same parasitics, so it shows that the views carry the block's timing, not that the block's timing is right.
- The core trunk keeps the minimum width with twice the spacing (runs route-1, route-2 and trunk-width-1).

Large views of release-4, rebuilt by `make signoff` (sha256): uasp.gds e0351ae6a5c6fe85bdb3fe962fbb69b24ceabb8bf7de251c18f64194f17695c4 (dated 2000-01-01, so a rebuild gives the same file), uasp.v (final netlist) 8f72afe12626094de208dc98757eae74ce9bd5700b9ccd4f947ed791a847c762, uasp_slow.spef, uasp_typ.spef and uasp_fast.spef 3e7a8a24e6ed6339d6f26a1d2de3aee284889d0d2ef4369338e84122c6876b06 without their `*DATE` line (`grep -v '^\*DATE' FILE | sha256sum`). Sign-off's extraction uses one set of RC rules for every corner, so the three files are the same. Releases 1.2 (1a9c1c3, run release-3), 1.1 (ccad563, run release-2) and 1.0 (28006b4, run route-20) are kept in the CHANGELOG.

![Placement of run release-4 by clock domain: the USB FIFOs and their clk_usb logic on the west edge, the staging array of four macro columns in clk_core, the command and status stores in the south band, the emulator FIFOs with their receive and transmit logic on the east edge, the APB logic at the north edge, and the PLL keep-out at the south-west corner](runs/placement-domains.png)

![The clk_core tree of run release-4 by level: the trunk from the port beside the keep-out north and east to the register root in the channel, the balanced levels above the leaf drivers in the channels between the macro columns, the scheduler's gated trees in the south band, and the leaf nets over the register bands](runs/clock-tree.png)

![Global-route congestion of run release-4, usage over capacity per GCell summed over M2 to M7: the channels between the macro columns and the band north of the stores run highest, and the macros read high because their blocked tracks count as used](runs/congestion.png)

![Supply straps of run release-4: M6 straps across the whole block, which are the supply pins, and no M7 strap](runs/supply-grid.png)

![Supply straps of run supply-2, not released: M7 straps over the macros only, which are the supply pins there, above the M6 straps](runs/supply-grid-m7.png)

## Targets and results

Figures come from run release-4's database (`make gds` from empty build folders at 5bd0498) as judged by `make signoff` at 55c1a7d unless the row says otherwise. Timing and clock figures are on sign-off's extraction of the final layout. The worst paths are excerpted in runs/release-4-paths.txt.

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, `rebuilt` among them (17 committed views equal to those just built); frozen, antenna, levels and faults have nothing to judge (no freeze configured, no antenna rules in the kit, no hardened macro, no fault listed). `--release` at 55c1a7d: SIGNOFF PASS, 30 checks | 55c1a7d, run release-4 |
| Two builds of the release's stage inputs | equal | every stage equal, the GDS included (e0351ae6...) | 5bd0498, run release-4 |
| Core clock setup, slow corner | 1.111 ns met | +26.3 ps (`u_stream_scheduler.g_entry[12].u_entry.state[0]` to `u_usb_ingress.u_cmd_fifo.read_data[71]`); +25.1 ps in route-23 | run release-4 |
| Other clocks, setup | met | met | run release-4 |
| Hold, functional mode, every corner | met | +5.1 ps at the fast corner (bank pair 1's write data register to the `u_high` macro's `wd_in[41]`), +17.1 ps at the slow one | run release-4 |
| Hold, shift mode | met | +5.1 ps (fast), +9.5 ps (slow, `scan_in[0]` to a synchronizer's scan input) | run release-4 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run release-4 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in both modes | run release-4 |
| Insertion delay, any domain | at most 350 ps | missed: clk_core 362.3 ps at the slow corner (scheduler entry 0's gated registers) and 267.2 ps at the fast one; every other domain at most 288.8 ps. Route-23: 345.7 ps | run release-4, scripts/clock_report.tcl |
| Skew per domain | at most 80 ps outside scheduled sinks | missed: clk_core 82.4 ps (slow) and 63.6 ps (fast); every other domain at most 17.4 ps. Route-23: 61.6 ps | run release-4, scripts/clock_report.tcl |
| Core trunk, port to the register root | 130 ps (plan, Core tree) | 127.7 ps (slow), 95.7 ps (fast) | run release-4, scripts/clock_report.tcl |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | missed. Slow corner: 4 of 30 macro pins (17.4 to 19.5 ps late), 2 of 256 crossbar registers, 340 of the credit loop's 1,013 registers. Fast corner: 21 macro pins, 111 credit loop registers (README, Release 1.3; signoff/pending) | run release-4, scripts/clock_report.tcl and scripts/schedule_table.tcl |
| Clock-pin slew, typical corner | at most 60 ps | 37.3 ps; 55.8 ps in route-23 | run release-4 |
| Hold buffers | under 10% of standard-cell area | 3.35% (303.4 of 9,063.4 µm²; clk_core 1.36%, clk_usb 1.25%); 3.49% in route-23 | run release-4, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 8.3% (5,332 of 64,053), the clock tree in SLVT | run release-4, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.92% (6.42 mV) on VSS and 0.69% (4.86 mV) on VDD at 124.2 mW, fed over the M6 pins | run release-4 |
| Die area | at most 43,126 µm² (169.56 x 254.34 µm, the outline fixed at RTL freeze) | 43,125.9 µm² | run release-4 (goals check) |
| Starting utilization | 53% | 53.1% | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty (no cell, signal or supply shape) | run release-4, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | none beyond a stock block's (33,045 markers in 15 rules that stock blocks break too); no router marker | run release-4 |
| Cells | about 50,000 planned, 100,000 at most | 55,555 synthesized, 50,041 logic cells (`STREAMS` = 17); 64,053 standard cells after routing, 9,063.4 µm² | run release-4 |
| Packet cycles in the sustained workload | at most 64 | 64 | run release-4 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 with the staging pin bench, 26 of 30 with the design's own bench (which binds at a release), 20 of 20. Mutant 21 is caught by the staging pin bench (run mutants-3), mutants 23 and 27 are proved equivalent (`make formal`, run mutants-2), and mutant 0 is proved equivalent in its context (`make formal`, run mutants-4) | run release-4 |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | run release-4 |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run release-4, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown (6,451 samples) | run release-4, scripts/four_state.sh |
| Hand-off views at a one-instance top | each port and clock within 5 ps of flat timing, both modes and corners, and every port timed flat also timed in the views | pass at the slow, typical and fast corners in both modes: 1,624 checks a corner in functional mode and 1,629 in shift mode (1,347 in release 1.2, which left 141 shift ports out), the worst 1.23 ps (setup of emu_rx_data[36] at the slow corner). The drop-in top places the PLL in the notch and routes clk_core in 3.51 µm on M5 and M6, but cannot join its grid to the block's M6 supply pins (PDN-0006, listed in signoff/pending) | run release-4 |
| CI from a clean clone | well inside 180 min, aim 20 | `.ci/run` passed from a clean clone with an empty HOME in 16.6 min (998 s) at 16b8432, whose CI inputs the release's documents do not change; 15.1 min (906 s) at c2605aa | 16b8432, c2605aa |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, root delays and shift-mode hold repair, global and detailed routing, the ECO rounds on sign-off's parasitics (`make eco`), fill, the final database and netlist, and the GDS with fixed dates; every stage writes a fingerprint of its database (`*.fingerprint`) |
| `make signoff` | everything above, then the hand-off views (`make views`), the full `signoff run signoff/uasp.toml` in both modes, which compares the committed views with them, and the project's own checks, `make formal` and `make views-check` included (about 3 h from a clean checkout on 6 threads: 105 min to the GDS in run release-4; outside CI) |
| `make views` | built again only when the final database, its scripts, constraints, sign-off configuration or RUN change: sign-off's extraction of the final database (`signoff run --only slack`), then the hand-off views timed on it: the GDS, LEF abstract (flow/abstract.tcl, with the keep-out notch free and the supply pins clear of the cover), netlist, SPEF per corner, early and late Liberty per mode at the slow, typical and fast corners with the 5% derate, the top's SDC per mode, and the schedule table. RUN names the run in their headers (by default the run whose views are committed) |
| `make views-check` | after `make views`: every port and clock timed flat and through the views at a one-instance top, per mode and corner, then `make drop-in` |
| `make drop-in` | a top of one block from its abstract with a 30 x 30 µm placeholder PLL in the keep-out notch driving clk_core, M8 supply straps joined to the block's supply pins, placed and routed |
| `make schedule-table` | the skew schedule per sink, with its group, offset, paying path and measured offset at both corners, from the final database on sign-off's parasitics, and the credit loop's slack part by part; it fails when a sink of any group lies more than 15 ps off its offset at either corner |
| `make formal` | the proofs for the mutants that no test can catch (SymbiYosys, six files), each file with reach or control tasks that must fail; `-j` bounds the solver processes |
| `make clock-report`, `make cell-mix`, `make scan-shift`, `make four-state` | the project's own checks: insertion delay, skew and schedule per corner; SLVT share, hold buffer area and the keep-out; a shift through every scan chain; a four-state simulation after reset |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |
| `make pictures PICTURES_ODB=... PICTURES_GROUTE=... PICTURES_SUPPLY=... PICTURES_RUN=...` | the layout pictures in build/uasp/pictures: the cells by clock domain and the core tree by level of a routed database, the congestion of a global-routed one, and the supply straps and pins of any database from the grid stage on |
| `make compare-builds OTHER=.../uasp` | the stage fingerprints of this build against another build folder, in flow order, naming the first stage that differs |
| `make tree-estimate TREE_ODB=... TREE_CORNER=slow` | clock arrivals of a database from the tree stage on, on global-route parasitics at the slow or fast corner, to judge tree changes before routing |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, Icarus Verilog 13, KLayout and its Python module (for the GDS merge and the layout pictures, which the KLayout application draws without a display), rumur (for `make model`), SymbiYosys with ABC and Yices (for `make formal`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
