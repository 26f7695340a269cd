# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

## Release 1.2

Release 1.2 is commit 1a9c1c3. Its routed database is still that of run route-23, which ran `make gds` from a clean clone with an empty build folder on 6 threads at a60a110, whose stage inputs 1a9c1c3 shares. `make signoff THREADS=6` at 1a9c1c3, from a clean clone with a copy of route-23's build folder, found every stage up to date by the content of its inputs, built the views, and ran sign-off and the project's own checks (run release-3). Commits after 1a9c1c3 change documents, records and the pending list's wording, which no stage reads.

Run release-3 ended in SIGNOFF PASS with 30 checks, both modes and every corner, among them `rebuilt`, which found the committed views (views/) equal to those just built. `signoff run signoff/uasp.toml --release` at 1a9c1c3 also ended in SIGNOFF PASS (30 checks); its release bars judge sign-off's own checks, which do not include the schedule or the drop-in top (runs/release-3.rst). The core clock tree meets its insertion delay and skew at both corners (345.7 and 61.6 ps at the slow corner, 251.9 and 45.5 ps at the fast one, against 350 and 80 ps). Of the project's own checks, the cell mix, all 16 scan chains, the four-state run, the six proof files of `make formal` and the views check at all three corners in both modes pass, and two fail, each listed in signoff/pending: the skew schedule at the fast corner, and the drop-in top's join to the block's supplies. `make signoff` therefore ends with status 1, and by the project's own rule, which asks for SIGNOFF PASS and every own check passed, the block is not yet signed off.

New in 1.2: mutant 0 is proved equivalent in its context by three proofs in `make formal` (run mutants-4), so every mutant that the design's bench leaves alive is now caught by the staging pin bench or proved; `make views` is a stage of its own, built again only when its inputs change; `make tree-estimate` reads either corner. Tried and not released: M7 supply straps added after the tree (run route-24) and repeaters on the early macro branch (run tree-exp-3). Releases 1.1 (ccad563, run release-2) and 1.0 (28006b4, run route-20) are kept in the CHANGELOG.

Open in 1.2, each with its best figure:

- A top cannot reach the block's supplies (signoff/pending). The supply pins are the M6 straps, and the block routes signals on M7 over its whole outline, so the abstract covers M7 and the drop-in top's grid stops on PDN-0006. M7 straps at 10.8 µm as supply pins let the drop-in top join M8 straps to them with about 6,500 V7 cuts a net (run route-22), but they cost the core tree its targets: built before placement, the latest register came at 365.9 ps and the skew at 84.3 ps at the slow corner (route-22), and added after the tree, the latest register came at 358.4 ps before the ECO, whose hold pass then crowded the late staging macros' inputs with 2,081 buffers and whose route stopped at 6,710 markers (run route-24).
- The skew schedule at the fast corner (signoff/pending): every macro clock pin lies within 15 ps of its offset at the slow corner, but 15 core-side pins come at -39.8 to -23.9 ps against -55 ps at the fast corner, and one USB write clock at -20.7 ps against 0. The early branch's long legs keep their wire delay at the fast corner (run schedule-corners-1). Repeaters every 50 µm on those legs brought the far pins 10 to 20 ps earlier at the fast corner at the tree stage, but the gate delay loop then moved the core's earliest or latest register by up to 18 ps, so no such tree was routed (run tree-exp-3). 69 of the credit loop's 233 registers arrive 15.0 to 18.1 ps before the mean at the slow corner (route-23, scripts/schedule_table.tcl).
- Mutant 0's proofs rest on two clock ratios that the plan does not state as requirements (each `clk_emu_tx` period holds 8 to 10 `clk_core` edges, and `clk_emu_rx` runs at most 1.8 times as fast as `clk_emu_tx`) and on latency models of the command store and the staging read taken from their RTL. Sign-off's mutant check does not read the proofs, and at a release it counts only the design's own bench, which catches 26 of 30 (the limit).
- The insertion delay is met with 4.3 ps to spare at the slow corner.
- The views check compares the views with flat timing of the same block on the same parasitics, so it shows that the views carry the block's timing, not that the block's timing is right.
- The core trunk keeps the minimum width with twice the spacing (runs route-1, route-2 and trunk-width-1).

Large views of route-23, rebuilt by `make signoff` (sha256): uasp.gds 78b1a38fb2a8947797eb891aec9c18c97e6e0fc7b84942d9065abeb13a23bf4a, uasp.v (final netlist) d63fb9fed7e1500074fa878e0d2c5e0fd9cd7c5efb28ac82b6810b59f8b53fdd, uasp_slow.spef, uasp_typ.spef and uasp_fast.spef 25bcb9cb74aeee16b2938f14e1b9d6f35326dd8845bf061759d7a983631be5ea without their `*DATE` line (`grep -v '^\*DATE' FILE | sha256sum`), since each extraction writes its own date there (runs release-2 and release-3 differ only in that line). Sign-off's extraction uses one set of RC rules for every corner, so the three files are the same.

![Placement of run route-23 by clock domain: the USB FIFOs and their clk_usb logic on the west edge, the staging array of four macro columns in clk_core, the command and status stores in the south band, the emulator FIFOs with their receive and transmit logic on the east edge, the APB logic at the north edge, and the PLL keep-out at the south-west corner](runs/placement-domains.png)

![The clk_core tree of run route-23 by level: the trunk from the port beside the keep-out north and east to the register root in the channel, the balanced levels above the leaf drivers in the channels between the macro columns, and the leaf nets over the register bands](runs/clock-tree.png)

![Global-route congestion of run route-23, usage over capacity per GCell summed over M2 to M7: the channels between the macro columns and the band north of the stores run highest, and the macros read high because their blocked tracks count as used](runs/congestion.png)

## Targets and results

Figures come from run route-23's database (`make gds` at a60a110) as judged by run release-3 (`make signoff` at 1a9c1c3) unless the row says otherwise. Run release-2 (ccad563) gave the same figures. Timing and clock figures are on sign-off's extraction of the final layout.

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, `rebuilt` among them (17 committed views equal to those just built); frozen, antenna, levels and faults have nothing to judge (no freeze configured, no antenna rules in the kit, no hardened macro, no fault listed). Route-20 (8b8f390) and route-13 (dffd304) passed on earlier trees, and route-22 on everything but `rebuilt` | 1a9c1c3, run release-3 |
| Core clock setup, slow corner | 1.111 ns met | +25.1 ps (from the credit loop's grant register `u_stream_scheduler.u_loop.grant[4]` to the pool flag `u_pool.busy[29]`, runs/route-23-paths.txt); +26.2 ps in route-20 | run release-3 |
| Other clocks, setup | met | met | run release-3 |
| Hold, functional mode, every corner | met | +6.9 ps at the fast corner (a scan-chain hop from bank pair 0 to 1, runs/route-23-paths.txt) | run release-3 |
| Hold, shift mode | met | +6.9 ps (fast), +11.9 ps (slow) | run release-3 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run release-3 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in both modes | run release-3 |
| Insertion delay, any domain | at most 350 ps | clk_core 345.7 ps at the slow corner and 251.9 ps at the fast one; every other domain at most 283.4 ps. Route-22, with M7 supply straps: 365.9 ps | run release-3, scripts/clock_report.tcl |
| Skew per domain | at most 80 ps outside scheduled sinks | clk_core 61.6 ps (slow) and 45.5 ps (fast); every other domain at most 17.0 ps. Route-22: 84.3 ps | run release-3, scripts/clock_report.tcl |
| Core trunk, port to the register root | 130 ps (plan, Core tree) | 127.3 ps (slow), 95.4 ps (fast); 165.2 ps in route-13 | run release-3, scripts/clock_report.tcl |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | slow corner: all 30 macro clock pins within 15 ps. Fast corner: 16 miss, 15 core-side pins at -39.8 to -23.9 ps against -55 ps and one USB write clock at -20.7 ps against 0 (listed in signoff/pending; cause in run schedule-corners-1). The crossbar and credit-loop offsets derive to zero from the routed timing (doc/plan.rst) | run release-3, scripts/clock_report.tcl |
| Clock-pin slew, typical corner | at most 60 ps | 55.8 ps; 35.6 ps in route-13 | run release-3 |
| Hold buffers | under 10% of standard-cell area | 3.49% (314.1 of 8,996.2 µm²; clk_core 1.43%, clk_usb 1.30%) | run release-3, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 8.4% (5,294 of 63,108), the clock tree in SLVT | run release-3, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.91% (6.37 mV) on VSS and 0.70% (4.9 mV) on VDD at 124.2 mW | run release-3 |
| Die area | at most 43,126 µm² (169.56 x 254.34 µm, the outline fixed at RTL freeze) | 43,125.9 µm² | run release-3 (goals check) |
| Starting utilization | 53% | 53.1% | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty (no cell, signal or supply shape) | run release-3, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | none beyond a stock block's; no router marker | run release-3 |
| Cells | about 50,000 planned, 100,000 at most | 55,555 synthesized, 50,041 logic cells (`STREAMS` = 17); 63,108 standard cells after routing | run release-3 |
| Packet cycles in the sustained workload | at most 64 | 64 | run release-3 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 with the staging pin bench, 26 of 30 with the design's own bench (which binds at a release), 20 of 20. Mutant 21 is caught by the staging pin bench (run mutants-3), mutants 23 and 27 are proved equivalent (`make formal`, run mutants-2), and mutant 0 is proved equivalent in its context (`make formal`, run mutants-4) | run release-3 |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | run release-3 |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run release-3, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown (6,451 samples) | run release-3, scripts/four_state.sh |
| Hand-off views at a one-instance top | each port and clock within 5 ps of flat timing, both modes and corners | pass at the slow, typical and fast corners in both modes: 1,624 checks a corner in functional mode and 1,347 in shift mode, the worst 1.23 ps (setup of emu_rx_data[5] at the slow corner). The drop-in top places the PLL in the notch and routes clk_core in 3.51 µm on M5 and M6, but cannot join its grid to the block's M6 supply pins (PDN-0006, listed in signoff/pending) | run release-3; run drop-in-2 |
| CI from a clean clone | well inside 180 min, aim 20 | passed from a clean clone with an empty HOME on 4 threads in 18.4 min (1,103 s) at the release commit and in 15.1 min (906 s) at c2605aa; 17.9 min (1,076 s) at release 1.1 | 1a9c1c3, c2605aa, ccad563 |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, root delays and shift-mode hold repair, global and detailed routing, the ECO on sign-off's parasitics (`make eco`), fill, the final database and netlist, and the GDS |
| `make signoff` | everything above, then the hand-off views (`make views`), the full `signoff run signoff/uasp.toml` in both modes, which compares the committed views with them, and the project's own checks, `make formal` and `make views-check` included (about 3 h from a clean checkout on 6 threads: 96 min to the GDS in run route-23 and 76 min for the rest in run release-3; outside CI) |
| `make views` | built again only when the final database, its scripts, constraints, sign-off configuration or RUN change: sign-off's extraction of the final database (`signoff run --only slack`), then the hand-off views timed on it: the GDS, LEF abstract (flow/abstract.tcl, with the keep-out notch free and the supply pins clear of the cover), netlist, SPEF per corner, early and late Liberty per mode at the slow, typical and fast corners with the 5% derate, the top's SDC per mode, and the schedule table. RUN names the run in their headers (by default the run whose views are committed) |
| `make views-check` | after `make views`: every port and clock timed flat and through the views at a one-instance top, per mode and corner, then `make drop-in` |
| `make drop-in` | a top of one block from its abstract with a 30 x 30 µm placeholder PLL in the keep-out notch driving clk_core, M8 supply straps joined to the block's supply pins, placed and routed |
| `make schedule-table` | the skew schedule per sink, with its group, offset, paying path and measured offset at both corners, from the final database on sign-off's parasitics, and the credit loop's slack part by part; it fails when a sink of any group lies more than 15 ps off its offset at either corner |
| `make formal` | the proofs for the mutants that no test can catch (SymbiYosys, six files), each file with reach or control tasks that must fail; `-j` bounds the solver processes |
| `make clock-report`, `make cell-mix`, `make scan-shift`, `make four-state` | the project's own checks: insertion delay, skew and schedule per corner; SLVT share, hold buffer area and the keep-out; a shift through every scan chain; a four-state simulation after reset |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |
| `make pictures PICTURES_ODB=... PICTURES_GROUTE=... PICTURES_RUN=...` | the layout pictures in build/uasp/pictures: the cells by clock domain and the core tree by level of a routed database, and the congestion of a global-routed one |
| `make tree-estimate TREE_ODB=... TREE_CORNER=slow` | clock arrivals of a database from the tree stage on, on global-route parasitics at the slow or fast corner, to judge tree changes before routing |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, Icarus Verilog 13, KLayout and its Python module (for the GDS merge and the layout pictures, which the KLayout application draws without a display), rumur (for `make model`), SymbiYosys with ABC and Yices (for `make formal`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
