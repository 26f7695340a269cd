# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz) and 24 macros.

The block is not signed off. This state of the work reaches placement; the clock trees, routing and the full sign-off are open.

![Placed block, run ci-1 at 595e36e: USB FIFOs on the west edge, the staging array of four columns, the stores in the south band, the emulator FIFOs on the east edge and the PLL keep-out at the south-west corner](runs/placed.png)

## Targets and results

| Item | Target | Measured | Commit and run |
| --- | --- | --- | --- |
| Core clock, setup after placement (slow corner, ideal clocks) | 1.111 ns; within 56 ps at this stage | WNS -43.8 ps, TNS -4.4 ns, in the credit loop | 3cf7281, run ci-5 |
| Other clocks, setup after placement | met | met | 3cf7281, run ci-5 |
| Setup / hold uncertainty | 3% of period / 8 ps | set in constraints/func.sdc and shift.sdc; the early sign-off's sdc check passed | 3cf7281, run ci-5 |
| USB input / output delay | 1,440 / 1,600 ps | set from the mean clock arrival | 3cf7281, run ci-5 |
| Emulator receive input; transmit output delay | 3.5 ns; 4.0 ns at the pin | set | 3cf7281, run ci-5 |
| APB input and output delay | 5.0 ns | set from the mean clock arrival | 3cf7281, run ci-5 |
| Starting utilization | 53% | 52.90% (die 178.20 x 267.30 um) | 3cf7281, run ci-5 |
| SLVT | at most 25% of cells | 9.6% after placement | 3cf7281, run ci-5 |
| Cells | about 50,000 planned, 100,000 at most | 73,755 synthesized, 66,416 without buffers and ties (`STREAMS` = 32) | 3cf7281, run ci-5 |
| Packet cycles in the sustained workload | at most 64 | 64 | f27aeb3, `signoff run --only lock,design,bench` |
| Uncontended staged read | at most 6 core cycles | 5 | 85bf62a, tests/staging |
| Insertion delay, any domain | at most 350 ps | not measured: no clock tree yet | |
| Skew per domain; schedule offsets | 80 ps; +/-100 ps, within 15 ps of the routed tree | not measured | |
| Hold buffers | under 10% of standard-cell area | not measured | |
| Static IR drop | at most 3% per rail | not measured | |
| Hold at the fast corner | met | -38.3 ps before the clock tree, on macro inputs | 3cf7281, run ci-5 |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## What is closed and what is open

Closed at this stage: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the two Murphi models (`make model`, both pass), the full RTL at `STREAMS` = 32, the top-level testbench and reference model, and the flow through placement on a floorplan drawn from the data flow.

Open:

- The bench run `+test=reset_core` fails on an RTL fault: a core reset while the controller holds a data-in beat trips the scheduler's `retire_known` assertion. It is listed in signoff/pending.
- Mutants and coverage are not run yet, because the bench does not pass every run.
- `STREAMS` stays at 32, although 66,214 logic cells is above the planned 50,000. The stream scheduler holds most of them.
- Clock trees, the skew schedule, routing, GDS, the hand-off views and the full sign-off in both modes.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make bench` | the testbench's twelve runs (Verilator) |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

CI (`.ci/run`) calls `make ci`. `build/` may be a link to a folder elsewhere; it is not committed.

## Tools

The project needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 platform that ships with it, Verilator, KLayout's Python module (for the layout picture), rumur (for `make model`), and `signoff`, the machine's sign-off command. Only a SIGNOFF PASS from `signoff` counts as signed off.
