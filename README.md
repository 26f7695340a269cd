# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

The block is not signed off. It has been taken from RTL to GDS by `make signoff`, which ran the full `signoff run` in both modes and the project's own checks (runs route-5 and route-6); run route-7 then ran the last ECO stage and the layout and timing groups of sign-off. The open items are listed below and in signoff/pending.

![Routed block, run route-6: the USB FIFOs on the west edge, the staging array of four macro columns with the clock trunk and channels between them, the stores in the south band, the emulator FIFOs on the east edge, and the PLL keep-out at the south-west corner](runs/routed.png)

## Targets and results

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL. Full run route-6: 24 checks pass; slack (hold -0.4 ps on one endpoint), electrical (one pin 1.6 ps over the slew limit), routing (one M3 marker) and record fail, clocks open (clock-pin slew). Run route-7, layout and timing groups only: slack and clocks pass but for their stale pending rows, since removed; electrical (the same pin) and routing (the same marker) stay open | d7c5d83, run route-6 (`make signoff`); 0f5c48d, run route-7 |
| Core clock setup, routed and extracted, slow corner | 1.111 ns met | +9.2 ps (route-7); +7.6 ps (route-6); -5.1 ps in route-3 | 0f5c48d, run route-7 |
| Other clocks, setup | met | met | runs route-6 and route-7 |
| Hold, functional mode, every corner | met | met, +3.8 ps at the fast corner (route-7); -0.4 ps on one endpoint in route-6 | run route-7 |
| Hold, shift mode | met | met, +3.8 ps at the fast corner, output hold met (route-7); -246.5 ps on 231 endpoints in route-3 | run route-7 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run route-6 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in both modes | runs route-6 and route-7 |
| Insertion delay, any domain | at most 350 ps | 420.0 ps (clk_core) and 377.5 ps (clk_emu_tx, its FIFO macro) at the slow corner on sign-off's parasitics; 311.1 ps (clk_core) at the fast corner | run route-6, scripts/clock_report.tcl |
| Skew per domain | at most 80 ps outside scheduled sinks | 113.9 ps (clk_core, slow), 104.8 ps (fast); every other domain under 30 ps | run route-6, scripts/clock_report.tcl |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | 23 macro clock pins (slow) and 24 (fast) off by more than 15 ps; the crossbar and credit-loop groups are not built | run route-6, scripts/clock_report.tcl |
| Clock-pin slew, typical corner | at most 60 ps | 54.2 ps (route-7); 75.1 ps on 3 pins in route-6 | run route-7 |
| Hold buffers | under 10% of standard-cell area | 6.34% (582.7 of 9,188.6 µm²; clk_core 4.43%, clk_usb 1.22%) | run route-6, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 6.9% (4,502 of 65,635) | run route-6, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.95% VDD, 0.78% VSS at 123 mW | run route-6 |
| Starting utilization | 53% | 53.1%, die 169.56 x 254.34 µm, fixed at RTL freeze | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty | run route-6, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | none beyond a stock block's; the router's own check leaves one M3 spacing marker at a macro's edge | runs route-6 and route-7 |
| Cells | about 50,000 planned, 100,000 at most | 55,555 synthesized, 50,041 logic cells (`STREAMS` = 17); 65,635 standard cells after routing | run route-6 |
| Packet cycles in the sustained workload | at most 64 | 64 | 481c85e, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 481c85e, same run |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | 481c85e, same run |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run route-6, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown | run route-6, scripts/four_state.sh |
| CI from a clean clone | well inside 180 min, aim 20 | passed in 13.0 min on 8 threads with an empty HOME (c0a2efc); 16.4 min on 4 threads (14867af) | c0a2efc, 14867af |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## What is closed and what is open

Closed: the specification and interface (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the Murphi models (`make model`), the RTL at `STREAMS` = 17, frozen at 0758ba5 (runs/freeze.rst), the testbench, mutants and coverage in CI, and the flow from synthesis to GDS, with an ECO stage on the routed block and the project's own checks, all run by `make signoff` (runs route-5 and route-6). Setup and hold are met at every corner in both modes and the clock-pin slew is within its limit (run route-7); the shift-mode output hold and the scan port buffers are fixed; 24 of sign-off's checks pass in the full run route-6.

Open, each listed in signoff/pending with its figure:

- Slew: one pin at 321.6 ps against 320 ps, the input of a buffer that the ECO set beside two loads at the end of a long net from a BUFx5.
- Routing: one M3 spacing marker of the router, at a staging macro's edge, left by the ECO's incremental route.
- The core tree: on sign-off's parasitics clk_core's latest sink is 420.0 ps and its skew 113.9 ps at the slow corner, against 350 and 80 ps; clk_emu_tx, delayed at its root for shift-mode port hold, reaches 377.5 ps at its FIFO macro. The figures given before run route-5 (245.5 and 57.6 ps) came from the flow's own extraction, which reads the tree too fast. Moving the tree's upper nets to M6 and M7 gained 4 ps (run clock-layers-1).
- The skew schedule: only the macro groups are built, and 23 of their pins miss their offsets by more than 15 ps. The crossbar and credit-loop groups of the plan are not built; setup is met without them.
- The tree stage's leaf split skips leaves that carry a dummy load of the tree builder; the ECO's split (flow/eco_leaves.tcl) does not, and the tree stage takes it over when the tree is next built.
- The core trunk keeps the minimum width with twice the spacing, because a double width broke the kit's rect-only and M6.W.3 rules (runs route-1 and route-2).
- The hand-off views (`make views`, after a sign-off run, timed on sign-off's parasitics) are not yet checked at a top level.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, root delays and shift-mode hold repair, global and detailed routing, the ECO on sign-off's parasitics (`make eco`), fill, the final database and netlist, and the GDS |
| `make signoff` | everything above, then the full `signoff run signoff/uasp.toml` in both modes and the project's own checks (about three hours from a clean checkout on 8 threads; outside CI) |
| `make views` | after a sign-off run: the hand-off views per corner, timed on sign-off's parasitics |
| `make clock-report`, `make cell-mix`, `make scan-shift`, `make four-state` | the project's own checks: insertion delay, skew and schedule per corner; SLVT share, hold buffer area and the keep-out; a shift through every scan chain; a four-state simulation after reset |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, Icarus Verilog 13, KLayout and its Python module (for the GDS merge and the layout picture), rumur (for `make model`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
