# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

## Release 1.0

Release 1.0 is commit 28006b4. Its routed database is that of run route-20, which ran `make signoff` from a clean checkout with an empty build folder on 6 threads at 8b8f390. Between 8b8f390 and 28006b4 no file changed that a stage of the flow reads, and `make signoff` at 28006b4 in route-20's build folder found every stage up to date by the content of its inputs and ran sign-off and the project's own checks again (run release-1). Commits after 28006b4 change documents, records, the wording of signoff/pending and the schedule table's header, none of which a stage of the flow reads.

Route-20's sign-off passed every check in both modes at every corner (SIGNOFF PASS, 29 checks), and run release-1 at 28006b4 ended in SIGNOFF PASS again, with the same own-check results. The core clock tree meets its insertion delay and skew at both corners (345.9 and 61.4 ps at the slow corner, 252.0 and 45.2 ps at the fast one, against 350 and 80 ps), with a trunk of 127.2 ps against its budget of 130 ps. The project's own checks pass, except the skew schedule at the fast corner, which stands in signoff/pending. `signoff run signoff/uasp.toml --release` at 28006b4 also ended in SIGNOFF PASS (29 checks); its release bars judge sign-off's own checks, which do not include the schedule (runs/release-1.rst).

Closed in 1.0: the specification and interface (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the Murphi models (`make model`), the RTL at `STREAMS` = 17, frozen at 0758ba5 (runs/freeze.rst), the testbench, mutants and coverage in CI, the flow from synthesis to GDS with its ECO stage, sign-off and the project's own checks, all run by `make signoff`, and the hand-off views, abstract, drop-in top, schedule table and integration notes (doc/integration.rst).

Open in 1.0, each with its best figure:

- The skew schedule at the fast corner (signoff/pending): every macro clock pin lies within 15 ps of its offset at the slow corner, but 16 core-side pins come at -40.0 to -23.9 ps against -55 ps at the fast corner, and one USB write clock at -20.8 ps against 0. Their offsets are made at the slow corner from an early branch and LVT delay buffers, which keep more of their delay at the fast corner than the SLVT tree. Of the groups whose offsets derive to zero from the routed timing, 70 of the credit loop's 233 registers arrive 15.1 to 18.2 ps before the mean at the slow corner (route-20, scripts/schedule_table.tcl).
- The insertion delay is met with 4.1 ps to spare at the slow corner. The trunk's two stages cost 60 and 37 ps, and each stage of `BUFx24` costs 25 to 30 ps before its wire, so the trunk has little room left.
- The views check compares the views with flat timing of the same block on the same parasitics, and the top SDC's bounds and insertion delays come from the same measurements, so it shows that the views carry the block's timing, not that the block's timing is right (runs views-2 and views-3). The typical corner has no timing view.
- The committed views (views/) are not listed under [[rebuilt]] in signoff/uasp.toml. The ECO stage reads that file, so listing them would have redone the ECO of the released database. They carry their generator and run in their first line and were built by `make views RUN=route-20` from route-20's final database and sign-off parasitics.
- The abstract blocks M7 over the whole block, since the block routes signals there, so a top's grid cannot reach the M6 supply straps through it yet, and the clk_core and rst_core_n pins are 48 nm wide on M5, which a top's M5 wire into them cannot meet without a rect-only error (runs handoff-1 and doc/integration.rst).
- Mutants 0 and 21 survive the mutant check (26 of 30 killed, against a limit of 26) and are neither killed nor proved (runs mutants-1 and mutants-2).
- The ECO's marker route has no retry for a pin without an access point. Run route-21 stopped there on DRT-1231, although its main ECO route had passed on the retry. Route-20's ECO left no marker, so its marker route did not run.
- The core trunk keeps the minimum width with twice the spacing (runs route-1 and route-2). Run trunk-width-1 drew route-13's trunk at three times the minimum width on M6 and M7 (0.096 µm, an odd multiple that M6.W.3 allows) and the kit's deck passed it, with one new stock-class rule (V6.M7.AUX.2, 6 markers at the trunk's V6 cuts), but the detailed route under that rule could not run within 10 GB, 0.096 µm is not among the technology LEF's listed M6 and M7 widths (0.032, 0.160, 0.288 µm and up), and sign-off's deck sampled 89 of 442 windows, so the wider trunk is not used.

Large views of route-20, rebuilt by `make signoff` followed by `make views RUN=route-20` (sha256): uasp.gds 2ed5eb0416cc7bd195cca72813dee201210a76270349d13b948c1dcb127af1b7, uasp.v (final netlist) 191d86c48773c7055bec5c04b038c70642d950e3f9a6cc922bb58e244c779979, uasp_slow.spef and uasp_fast.spef a6315e84a937d77629ec1bf48f6a6b6f677a654df54cb24a0fcd5356ef1174bc (sign-off's extraction uses one set of RC rules for both corners, so the two files are the same).

![Placement of run route-20 by clock domain: the USB FIFOs and their clk_usb logic on the west edge, the staging array of four macro columns in clk_core, the command and status stores in the south band, the emulator FIFOs with their receive and transmit logic on the east edge, the APB logic at the north edge, and the PLL keep-out at the south-west corner](runs/placement-domains.png)

![The clk_core tree of run route-20 by level: the trunk from the port beside the keep-out north and east to the register root in the channel, the balanced levels above the leaf drivers in the channels between the macro columns, and the leaf nets over the register bands](runs/clock-tree.png)

![Global-route congestion of run route-20, usage over capacity per GCell summed over M2 to M7: the channels between the macro columns and the band north of the stores run highest, and the macros read high because their blocked tracks count as used](runs/congestion.png)

## Targets and results

Figures come from run route-20 (8b8f390) unless the row says otherwise. Timing and clock figures are on sign-off's extraction of the final layout.

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge (no freeze configured, no antenna rules in the kit, no rebuilt view listed, no hardened macro, no fault listed). Route-13 (dffd304) and route-8 (2a90783) passed on earlier trees | 8b8f390, run route-20 (`make signoff` from a clean checkout); 28006b4, run release-1 |
| Core clock setup, slow corner | 1.111 ns met | +26.2 ps (from the credit loop's grant register `u_stream_scheduler.u_loop.grant[4]` to the pool flag `u_pool.busy[29]`, runs/route-20-paths.txt); +28.5 ps in route-13 | run route-20 |
| Other clocks, setup | met | met | run route-20 |
| Hold, functional mode, every corner | met | +6.5 ps at the fast corner (a scan-chain hop in bank pair 1, runs/route-20-paths.txt) | run route-20 |
| Hold, shift mode | met | +6.5 ps (fast), +11.9 ps (slow) | run route-20 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run route-20 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in both modes | run route-20 |
| Insertion delay, any domain | at most 350 ps | clk_core 345.9 ps at the slow corner and 252.0 ps at the fast one; every other domain at most 283.0 ps. Route-13: 367.9 ps | run route-20, scripts/clock_report.tcl |
| Skew per domain | at most 80 ps outside scheduled sinks | clk_core 61.4 ps (slow) and 45.2 ps (fast); every other domain at most 17.0 ps. Route-13: 106.0 / 84.6 ps | run route-20, scripts/clock_report.tcl |
| Core trunk, port to the register root | 130 ps (plan, Core tree) | 127.2 ps (slow), 95.3 ps (fast); 165.2 ps in route-13 | run route-20, scripts/clock_report.tcl |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | slow corner: all 30 macro clock pins within 15 ps. Fast corner: 17 miss, 16 core-side pins at -40.0 to -23.9 ps against -55 ps and one USB write clock at -20.8 ps against 0 (listed in signoff/pending). The crossbar and credit-loop offsets derive to zero from the routed timing (doc/plan.rst) | run route-20, scripts/clock_report.tcl |
| Clock-pin slew, typical corner | at most 60 ps | 55.8 ps (a scheduler entry's gated register); 35.6 ps in route-13 | run route-20 |
| Hold buffers | under 10% of standard-cell area | 3.49% (314.1 of 8,989.7 µm²; clk_core 1.43%, clk_usb 1.30%) | run route-20, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 8.4% (5,295 of 63,020), the clock tree in SLVT | run route-20, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.91% (6.39 mV) on the worse rail at 124.2 mW | run route-20 |
| Die area | at most 43,126 µm² (169.56 x 254.34 µm, the outline fixed at RTL freeze) | 43,125.9 µm² | run route-20 (goals check) |
| Starting utilization | 53% | 53.1% | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty | run route-20, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | none beyond a stock block's; no router marker | run route-20 |
| Cells | about 50,000 planned, 100,000 at most | 55,555 synthesized, 50,041 logic cells (`STREAMS` = 17); 63,020 standard cells after routing | run route-20 |
| Packet cycles in the sustained workload | at most 64 | 64 | run route-20 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20. Mutants 23 and 27 are proved equivalent (`make formal`, run mutants-2); 0 and 21 survive with the reasons in runs/mutants-1.rst and no proof | run route-20; 5373b87, run mutants-2 |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | run route-20 |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run route-20, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown (6,451 samples) | run route-20, scripts/four_state.sh |
| Hand-off views at a one-instance top | each port and clock within 5 ps of flat timing, both modes and corners | pass at both corners in both modes: 1,624 checks a corner in functional mode and 1,347 in shift mode, the worst 1.24 ps (setup of emu_rx_data[5] at the slow corner); the drop-in top places a 30 x 30 µm PLL in the notch and routes its output to clk_core in 3.27 µm on M5 and M6 | route-20's views, `make views-check`, run views-3 |
| CI from a clean clone | well inside 180 min, aim 20 | passed from a clean clone with an empty HOME on 4 threads in 17.1 min (1,024 s) at the release commit and in 14.7 min (879 s) at 3c7d9e4 | 28006b4, 3c7d9e4 |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, root delays and shift-mode hold repair, global and detailed routing, the ECO on sign-off's parasitics (`make eco`), fill, the final database and netlist, and the GDS |
| `make signoff` | everything above, then the full `signoff run signoff/uasp.toml` in both modes and the project's own checks, `make formal` included (2 h 50 min from a clean checkout on 6 threads in run route-20; outside CI) |
| `make views RUN=...` | after a sign-off run: the hand-off views timed on its parasitics, the GDS, LEF abstract (flow/abstract.tcl, with the keep-out notch free), netlist, SPEF per corner, early and late Liberty per mode and corner with the 5% derate, and the top's SDC per mode |
| `make views-check` | after `make views`: every port and clock timed flat and through the views at a one-instance top, per mode and corner, then `make drop-in` |
| `make drop-in` | a top of one block from its abstract with a 30 x 30 µm placeholder PLL in the keep-out notch driving clk_core, placed and routed |
| `make schedule-table` | the skew schedule per sink, with its group, offset, paying path and measured offset at both corners, from the final database on sign-off's parasitics |
| `make formal` | the equivalence proofs of the mutants that no test can catch (SymbiYosys), each with a control proof that must fail |
| `make clock-report`, `make cell-mix`, `make scan-shift`, `make four-state` | the project's own checks: insertion delay, skew and schedule per corner; SLVT share, hold buffer area and the keep-out; a shift through every scan chain; a four-state simulation after reset |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |
| `make pictures PICTURES_ODB=... PICTURES_GROUTE=... PICTURES_RUN=...` | the layout pictures in build/uasp/pictures: the cells by clock domain and the core tree by level of a routed database, and the congestion of a global-routed one |
| `make tree-estimate TREE_ODB=...` | clock arrivals of a database from the tree stage on, on global-route parasitics at the slow corner, to judge tree changes before routing |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, Icarus Verilog 13, KLayout and its Python module (for the GDS merge and the layout pictures, which the KLayout application draws without a display), rumur (for `make model`), SymbiYosys with ABC and Yices (for `make formal`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
