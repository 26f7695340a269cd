# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

The last full sign-off that passed is run route-13: `make signoff` on the flow of b9edba3, with the stages up to detailed routing taken from run route-11 by hash, redid the ECO, fill and GDS, and the full `signoff run` in both modes and every corner on the routed GDS ended in SIGNOFF PASS (29 checks; run again at bf3bd7d once the pending row that route-11 had left was removed). Route-13's routed database is the one to hand off. Three of the project's own targets, which `signoff` does not measure, are still missed: the core clock tree's insertion delay and skew, and the skew schedule. They are listed below and in signoff/pending, and until they pass the design is not signed off.

The flow at the head of the repository builds a third form of the core tree (runs route-14 to route-16). It brings the skew schedule within a few pins of its tolerance and the core skew down by 12 to 14 ps, but the whole core tree came 15 to 19 ps later, and sign-off failed on shift-mode output hold, which follows the core tree's mean. The ECO change for those ports (4b1a111) is being routed in run route-17 and has not been signed off, so `make signoff` at the head is not yet shown to pass.

![Placement of run route-13 by clock domain: the USB FIFOs and their clk_usb logic on the west edge, the staging array of four macro columns in clk_core, the command and status stores in the south band, the emulator FIFOs with their receive and transmit logic on the east edge, the APB logic at the north edge, and the PLL keep-out at the south-west corner](runs/placement-domains.png)

![The clk_core tree of run route-13 by level: the trunk from the port beside the keep-out north and east to the register tree's first buffer, the upper levels in the channels between the macro columns, and the leaf nets over the register bands](runs/clock-tree.png)

![Global-route congestion of run route-13, usage over capacity per GCell summed over M2 to M7: the channels between the macro columns and the band north of the stores run highest, and the macros read high because their blocked tracks count as used](runs/congestion.png)

## Targets and results

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | route-13: SIGNOFF PASS, 29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge (no freeze configured, no antenna rules in the kit, no rebuilt view, no hardened macro, no fault listed). route-11 (6644bed) had failed one shift-mode hold path by 0.013 ps; route-8 (2a90783) passed | dffd304 and bf3bd7d, run route-13 (`make signoff`, then `signoff run`) |
| Core clock setup, routed and extracted, slow corner | 1.111 ns met | +28.5 ps (route-13); +24.9 ps (route-11); +10.4 ps (route-8); -5.1 ps in route-3 | run route-13 |
| Other clocks, setup | met | met | run route-13 |
| Hold, functional mode, every corner | met | met; worst hold of both modes +2.1 ps (route-13) | run route-13 |
| Hold, shift mode | met | met (route-13); -0.013 ps on one path (scan_in[4] to a staging read register) at the fast corner in route-11 | run route-13 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; sign-off's sdc check passed | run route-13 |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in both modes | run route-13 |
| Insertion delay, any domain | at most 350 ps | 367.9 ps (clk_core, a register) at the slow corner on sign-off's parasitics, 271.9 ps at the fast corner; every other domain at most 287.2 ps (route-13, route-11's tree). The head's tree: 400.8 ps (route-15), 386.7 ps before the ECO (route-16). 418.6 ps in route-8 | run route-13, scripts/clock_report.tcl; runs route-15 and route-16 |
| Skew per domain | at most 80 ps outside scheduled sinks | 106.0 ps (clk_core, slow), 84.6 ps (fast); every other domain at most 24.6 ps (route-13). The head's tree: 94.5 / 99.0 ps (route-15), 92.0 / 87.1 ps before the ECO (route-16). 113.9 ps in route-8 | run route-13, scripts/clock_report.tcl; runs route-15 and route-16 |
| Skew schedule | offsets within +/-100 ps, within 15 ps of the routed tree | route-13: 18 macro clock pins (slow) and 21 (fast) off by more than 15 ps, the core-side ones 22 to 53 ps early against -55 ps. The head's flow: 1 (slow) and 5 (fast) in route-15. The crossbar and credit-loop offsets derive to zero from the routed timing (doc/plan.rst) | run route-13, scripts/clock_report.tcl; run route-15 |
| Clock-pin slew, typical corner | at most 60 ps | 35.6 ps (route-13); 54.2 ps in route-8 | run route-13 |
| Hold buffers | under 10% of standard-cell area | 4.47% (402.8 of 9,012.7 µm²; clk_core 2.70%, clk_usb 1.14%); 6.34% in route-8 | run route-13, scripts/cell_mix.tcl |
| SLVT | at most 25% of cells | 8.5% (5,374 of 63,288), the clock tree in SLVT; 6.9% in route-8 | run route-13, scripts/cell_mix.tcl |
| Static IR drop | at most 3% per rail | 0.88% (6.19 mV) on the worse rail at 124.2 mW (route-13); 0.95% in route-8 | run route-13 |
| Starting utilization | 53% | 53.1%, die 169.56 x 254.34 µm, fixed at RTL freeze | 0758ba5, run place-2 |
| Keep-out free of cells and routing | empty | empty | run route-13, scripts/cell_mix.tcl |
| DRC (the kit's deck) | no class of error beyond a stock block's | none beyond a stock block's; no router marker | run route-13 |
| Cells | about 50,000 planned, 100,000 at most | 55,555 synthesized, 50,041 logic cells (`STREAMS` = 17); 63,288 standard cells after routing (route-13), 65,660 in route-8 | run route-13 |
| Packet cycles in the sustained workload | at most 64 | 64 | 481c85e, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20; four survive, and runs/mutants-1.rst gives the reasons why none of them can change a port | 2f9e141, run mutants-1 |
| Coverage | 90% of lines and branches | 97.5% lines, 96.5% branches | 481c85e, same run |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Scan shift through every chain | all 16 chains flush | all 16 pass, 256 bits each | run route-13, scripts/scan_shift.sh |
| Four-state simulation after reset | no control output unknown | none unknown | run route-13, scripts/four_state.sh |
| CI from a clean clone | well inside 180 min, aim 20 | passed in 17.1 min on 4 threads with an empty HOME (b5eb128); 12.9 min on 8 threads (07cc4f4) | b5eb128, 07cc4f4 |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## What is closed and what is open

Closed: the specification and interface (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the Murphi models (`make model`), the RTL at `STREAMS` = 17, frozen at 0758ba5 (runs/freeze.rst), the testbench, mutants and coverage in CI, and the flow from synthesis to GDS, with an ECO stage on the routed block and the project's own checks, all run by `make signoff`. Full sign-off passed in both modes at every corner in runs route-8 and route-13.

Open; the first two items stand in signoff/pending as clock_insertion, clock_skew and skew_schedule, with their figures:

- The core tree: after a first rework (SLVT buffers, leaf drivers moved to their leaves with repeaters, a buffer at the clock port, a branch of its own for the early macro pins; runs tree-exp and route-10), clk_core's latest register came from 410.7 to 367.9 ps and its skew from 113.9 to 106.0 ps at the slow corner (route-13), against 350 and 80 ps. The second rework (repeaters a level up, a branch buffer for each repeated branch, the clock gates delayed to the mean; runs route-14 to route-16) cut the skew to 92 to 95 ps at the slow corner (99.0 ps at the fast one in route-15) but made the tree 15 to 19 ps later as a whole, with its first buffer at 176 to 178 ps against 165 ps on the same placement. Three attempts have missed both targets. Tree-stage estimates on global-route parasitics differ by up to 26 ps between two global routes of one database, so changes are judged on the routed block.
- The skew schedule: only the macro groups are built. In route-13 the macro pins arrive 22 to 53 ps early, and 18 miss the offset of -55 ps by more than 15 ps. The head's flow aims the taps 10 ps early at the tree stage and takes delay out ahead of late taps in the ECO, and route-15 missed on 1 pin at the slow corner and 5 at the fast one. The crossbar and credit-loop stages had 324 to 514 ps and 64 ps of slack in route-11, so their offsets derive to zero and those groups are not built.
- Shift-mode output hold on the head's tree: 27 ports (route-15) and 102 (route-16) missed by up to 11.7 ps, because the output budgets count from the test clock's mean, which follows the later core tree. The ECO now delays such ports (4b1a111), not yet signed off (run route-17).
- The hand-off views fail their first check at a top (`make views-check`, run views-1, on route-8's views): through the view every data port looks better than in flat timing of the block, by up to 191 ps of output hold at the slow corner, because the view's arcs carry no derate and one clock-to-output table per clock and output. The views are not yet fit for a top's hold closure.
- The core trunk keeps the minimum width with twice the spacing, because a double width broke the kit's rect-only and M6.W.3 rules (runs route-1 and route-2).
- Four mutants survive (run mutants-1 gives the reasons why none can change a port).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, root delays and shift-mode hold repair, global and detailed routing, the ECO on sign-off's parasitics (`make eco`), fill, the final database and netlist, and the GDS |
| `make signoff` | everything above, then the full `signoff run signoff/uasp.toml` in both modes and the project's own checks (about three hours from a clean checkout on 8 threads; outside CI) |
| `make views` | after a sign-off run: the hand-off views per corner, timed on sign-off's parasitics |
| `make views-check` | after `make views`: each port timed flat and through the view at a one-instance top, per corner |
| `make clock-report`, `make cell-mix`, `make scan-shift`, `make four-state` | the project's own checks: insertion delay, skew and schedule per corner; SLVT share, hold buffer area and the keep-out; a shift through every scan chain; a four-state simulation after reset |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |
| `make pictures PICTURES_ODB=... PICTURES_GROUTE=... PICTURES_RUN=...` | the layout pictures in build/uasp/pictures: the cells by clock domain and the core tree by level of a routed database, and the congestion of a global-routed one |
| `make tree-estimate TREE_ODB=...` | clock arrivals of a database from the tree stage on, on global-route parasitics at the slow corner, to judge tree changes before routing |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, Icarus Verilog 13, KLayout and its Python module (for the GDS merge and the layout pictures, which the KLayout application draws without a display), rumur (for `make model`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
