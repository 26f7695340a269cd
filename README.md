# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

The block is not signed off. This state of the work has been taken through the clock tree, routing and GDS once, and the open items are listed below and in signoff/pending.

![Routed block, run route-2: the USB FIFOs on the west edge, the staging array of four macro columns with the clock trunk and channels between them, the stores in the south band, the emulator FIFOs on the east edge, and the PLL keep-out at the south-west corner](runs/routed.png)

## Targets and results

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: structure, electrical, slack, drc and clocks fail (listed in signoff/pending); 23 checks pass | dcceb0e back end on 0758ba5 RTL, run route-2 |
| Core clock setup, routed and extracted, slow corner | 1.111 ns met | WNS -65.9 ps, 236 of 32,272 endpoints, TNS -3.6 ns (crossbar bank input registers) | run route-2 |
| Other clocks, setup | met | met | run route-2 |
| Hold, functional mode, every corner | met | met | run route-2 |
| Hold, shift mode | met | -295 ps on 232 endpoints (interface domains into the core on one test clock), outputs -138 ps | run route-2 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run route-2 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in the functional mode | run route-2 |
| Insertion delay, any domain | at most 350 ps | 245.5 ps (clk_core, slow corner), 148.3 ps (fast) | run route-2, scripts/clock_report.tcl |
| Skew per domain | at most 80 ps outside scheduled sinks | 57.6 ps (clk_core, slow), 35.2 ps (fast) | run route-2, scripts/clock_report.tcl |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | 26 of 30 macro clock pins miss by more than 15 ps (core macros at about -15 ps against -55 ps) | run route-2, scripts/clock_report.tcl |
| Hold buffers | under 10% of standard-cell area | 5.69% (514 of 9,048 µm²) | run route-2, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 6.7% (4,282 of 64,221) | run route-2, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.88% VDD, 0.78% VSS at 123 mW | run route-2 |
| Starting utilization | 53% | 53.1%, die 169.56 x 254.34 µm, fixed at RTL freeze | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty | run route-2, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | 2 markers of M6.W.3 on the trunk's double-width M6 wires | run route-2 |
| Cells | about 50,000 planned, 100,000 at most | 55,579 synthesized, 50,041 logic cells (`STREAMS` = 17); 64,221 standard cells after routing | 0758ba5, runs place-2 and route-2 |
| Packet cycles in the sustained workload | at most 64 | 64 | 481c85e, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 481c85e, same run |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | 481c85e, same run |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run route-2, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown | 0758ba5, scripts/four_state.sh |
| CI from a clean clone | well inside 180 min, aim 20 | passed in 17.3 min | dcceb0e |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## What is closed and what is open

Closed: the specification and interface (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the Murphi models (`make model`), the RTL at `STREAMS` = 17, frozen at 0758ba5 (runs/freeze.rst), the testbench, mutants and coverage in CI, and the flow from synthesis to GDS with the project's own checks.

Open, each listed in signoff/pending with its figure:

- Setup at the slow corner after routing (-65.9 ps) and post-route slew (159 pins over 320 ps): repair now keeps margins, and a scripted ECO on the routed database is the next step.
- Hold in shift mode, where one test clock reaches trees of very different insertion delay.
- Eleven scan ports reach a flop without a port buffer.
- Clock-pin slew at the typical corner (66.3 ps on 3 pins, against 60).
- Two M6.W.3 markers from the trunk's double-width M6 wires; the trunk rule now keeps the minimum width.
- The skew schedule: only the macro groups are built, and the routed tree misses their offsets. The crossbar and credit-loop groups of the plan are not built.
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
