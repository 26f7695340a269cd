# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

The block is not signed off. This state of the work has been taken through the clock tree, routing and GDS (runs route-2 and route-3), and the open items are listed below and in signoff/pending.

![Routed block, run route-2: the USB FIFOs on the west edge, the staging array of four macro columns with the clock trunk and channels between them, the stores in the south band, the emulator FIFOs on the east edge, and the PLL keep-out at the south-west corner](runs/routed.png)

## Targets and results

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: structure, electrical, slack, drc and clocks failed, 23 checks passed. On route-3 structure and drc pass, and slack, electrical and clocks stay open (signoff/pending) | dcceb0e back end on 0758ba5 RTL, run route-2; f553bda back end, run route-3 (layout and timing groups only) |
| Core clock setup, routed and extracted, slow corner | 1.111 ns met | WNS -5.1 ps on 1 of 32,272 endpoints (a crossbar bank input register); -65.9 ps on 236 in route-2 | run route-3 |
| Other clocks, setup | met | met | runs route-2 and route-3 |
| Hold, functional mode, every corner | met | met | runs route-2 and route-3 |
| Hold, shift mode | met | -246.5 ps on 231 endpoints (interface domains into the core on one test clock), outputs -109.1 ps | run route-3 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run route-2 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in the functional mode | run route-2 |
| Insertion delay, any domain | at most 350 ps | 245.5 ps (clk_core, slow corner), 148.3 ps (fast) | run route-2, scripts/clock_report.tcl |
| Skew per domain | at most 80 ps outside scheduled sinks | 57.6 ps (clk_core, slow), 35.2 ps (fast) | run route-2, scripts/clock_report.tcl |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | 26 of 30 macro clock pins miss by more than 15 ps (core macros at about -15 ps against -55 ps) | run route-2, scripts/clock_report.tcl |
| Hold buffers | under 10% of standard-cell area | 5.62% (510 of 9,086 µm²) | run route-3, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 6.9% (4,421 of 64,439) | run route-3, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.88% VDD, 0.78% VSS at 123 mW | run route-2 |
| Starting utilization | 53% | 53.1%, die 169.56 x 254.34 µm, fixed at RTL freeze | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty | run route-2, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | none beyond a stock block's (2 markers of M6.W.3 in route-2, from the trunk's double-width M6 wires) | run route-3 |
| Cells | about 50,000 planned, 100,000 at most | 55,579 synthesized, 50,041 logic cells (`STREAMS` = 17); 64,221 standard cells after routing | 0758ba5, runs place-2 and route-2 |
| Packet cycles in the sustained workload | at most 64 | 64 | 481c85e, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 481c85e, same run |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | 481c85e, same run |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run route-2, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown | 0758ba5, scripts/four_state.sh |
| CI from a clean clone | well inside 180 min, aim 20 | passed in 17.3 min on 8 threads (dcceb0e) and 18.6 min on 4 (afabd31) | dcceb0e, afabd31 |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## What is closed and what is open

Closed: the specification and interface (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the Murphi models (`make model`), the RTL at `STREAMS` = 17, frozen at 0758ba5 (runs/freeze.rst), the testbench, mutants and coverage in CI, and the flow from synthesis to GDS with the project's own checks.

Open, each listed in signoff/pending with its figure:

- Setup at the slow corner after routing (-5.1 ps on one endpoint) and post-route slew (4 pins over 320 ps): a scripted ECO on the routed database is the next step.
- Hold in shift mode, where one test clock reaches trees of very different insertion delay.
- Nine scan ports reach a flop without a port buffer.
- Clock-pin slew at the typical corner (90.5 ps on 3 pins of one scheduler entry, against 60).
- The skew schedule: only the macro groups are built, and the routed tree misses their offsets. The crossbar and credit-loop groups of the plan are not built.
- The core trunk keeps the minimum width with twice the spacing, because a double width broke the kit's rect-only and M6.W.3 rules (runs route-1 and route-2).
- `make signoff` has not yet been run end to end from a clean checkout. The runs so far ran the same stage scripts one by one.
- The hand-off views: `make views` writes the GDS, LEF abstract, Liberty and SPEF per corner, netlist and constraints (tried on the route-2 database); the Liberty models are not yet checked at a top level.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, repair, global and detailed routing, fill, the final database and netlist, and the GDS |
| `make signoff` | everything above, then the full `signoff run signoff/uasp.toml` in both modes (hours; outside CI) |
| `make clock-report`, `make cell-mix`, `make scan-shift`, `make four-state` | the project's own checks: insertion delay, skew and schedule per corner; SLVT share, hold buffer area and the keep-out; a shift through every scan chain; a four-state simulation after reset |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, Icarus Verilog 13, KLayout and its Python module (for the GDS merge and the layout picture), rumur (for `make model`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
