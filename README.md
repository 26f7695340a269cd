# Muslin-UASP

Muslin-UASP is the USB Attached SCSI stream proxy of a storage-emulator bridge chip. It terminates the four UAS pipes of a USB 3.2 Gen 2x2 device controller, stages host data in a 32 KB buffer of sixteen 256x64 SRAM macros, and forwards commands and data in tag order over a 64-bit link to a storage device that runs in a hardware emulator. It is implemented flat in ASAP7 as the block `uasp`, with a 900 MHz core clock, four asynchronous interface clocks (USB 312.5 MHz, emulator receive and transmit 100 MHz, APB 100 MHz), 24 macros and 17 tracked streams.

## Status

Run release-14 is release 1.10's layout (run release-13: release 1.8's RTL and detailed route with the ECO of a80b83e and the schedule trim, `make trim`; flow/trim.tcl, flow/trim_edits.tcl, flow/trim_rounds.sh) with one more edit in the trim's first round (1641c94): the crossbar's four latest registers (`u_tx_read.data` bits 116, 99, 107 and 111) leave `clkbuf_driver_19`'s leaves 204 and 205 for leaf 206, clocked about 14 ps earlier, and only the three leaf nets are routed again. The first round's other edits are release 1.10's: three dummy loads that the tree stage hung on the crossbar's late level-5 nets and one on `clkbuf_5_0_0`'s net leave the block, two crossbar leaves move from `clkbuf_5_24_0` to `clkbuf_5_28_0`, a BUFx3 SLVT goes ahead of the emulator receive FIFO's read-clock tap, and scheduler entry 4's far registers take a clone of their gate. A clock net that the trim routes again keeps the tree's layers but loses the trunk rule (trial trim-2's probe, runs/trim-2.rst). Later rounds mend hold and signal slew as the ECO does. Build g2, a copy of release-13's build g1, ran `make trim final gds THREADS=6` at 1641c94: the trim took 3,826 s in two rounds (12 edits, then 52 hold buffers for 23 endpoints), with no router marker; build g2b, another copy, equals it in the trim's fingerprint and the GDS (601e2d02...). `make views RUN=release-14` followed at 1641c94 (views committed at bbb5969), and `signoff run signoff/uasp.toml --record --only placement,routing,power,slack,sdc,constrained,exceptions` at 1641c94 in g2 passed its 7 checks and renewed those figures of runs/signoff.csv (4433ad0). CI (`.ci/run`) passed from a clean clone with an empty HOME at 4433ad0 in 2,562 s, beside g2's release run. At 4433ad0, `signoff run signoff/uasp.toml --release --out build/signoff_release` in g2 ended in SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them, in about 2,950 s; frozen, antenna, levels and faults were not applicable. Release 1.11 is commit 4433ad0, the database of run release-14.

The RTL is release 1.8's: each of its eight mends has a phase in the main testbench that was seen to fail on release 1.7's RTL (ea39c8d) and passes on the mended RTL (runs/release-10.rst). Sign-off's function checks in the release run pass: the bench's 19 items, coverage of 97.9% of lines and 97.2% of branches, and the mutants, 26 of 30 caught by the design's own bench (the limit) and 20 of 20 in control logic. The six proof files of `make formal` passed in `make signoff` at 08b47cc in b2, `formal/sender_frames.sby` on a sender of four streams, since the command order's age matrix left the 17-stream proof undecided after 900 s. The message and cycle models pass with the read reserve, and with the old rule the message model deadlocks and the cycle model fails its read-credit property (doc/model_check.rst).

Run release-14's layout, on sign-off's extraction of its final database:

- After routing the block has 66,186 standard cells in 9,431.6 µm² and draws 125.5 mW. The RTL synthesizes to 59,262 cells (59,238 as sign-off counts them).
- Setup is +25.0 ps at the slow corner (scheduler entry 5's `in_order` to the credit loop's `free_later[3]`) and hold +8.1 ps at the fast corner in both modes (`g_bank[5].u_bank.write_data[1]` to the bank 5 low macro's write data; runs/release-14-paths.txt).
- `clk_core` meets its targets at both corners: its registers come from 266.7 to 322.1 ps at the slow corner (55.4 ps of spread) and from 194.7 to 235.6 ps at the fast corner (41.0 ps), against at most 350 and 80 ps. Every other domain comes at most at 291.0 ps with at most 20.3 ps of spread. The trunk takes 114.0 ps (slow) and 82.9 ps (fast).
- Every cell that the flow adds for hold takes 3.39% of the standard-cell area (319.9 of 9,431.6 µm²: the resizer's hold buffers 282.3 µm², the ECO's delay buffers 32.6 µm², the trim's 3.8 µm², the root delay chains 1.2 µm²). SLVT cells are 8.2% (5,403).
- The skew schedule still misses (signoff/pending): 1 core-side macro pin at the slow corner (bank 7 low, 15.6 ps late) and 4 at the fast one (bank 3 low, bank 6 low and bank pair 7, 20.3 to 35.6 ps late); the credit loop 70 and 0 of its 1,036 registers outside 15 ps, the latest 20.1 ps late; 3 group-corner misses in the schedule table. The crossbar's 256 registers all lie within 15 ps at both corners (latest +12.6 and +14.3 ps). Release 1.10 had 1 and 4 macro pins, the crossbar 1 and 3, the credit loop 70 and 0 up to 20.1 ps, and 5 group-corner misses; release 1.7 had 0 and 6 macro pins, the crossbar 0 and 0, the credit loop 72 and 9 up to 28.0 ps, and 4 group-corner misses. Only the slow-corner macro pin is short of release 1.7's, by 0.6 ps. Every edit tried on the macro leg of bank pair 7 made those pins later (trials trim-1 to trim-4), and a dummy load on the register root net made every register later by more than the other macro pins could spare (trials trim-6 and trim-7, runs/trim-6.rst), so the trim leaves both.
- The own checks on g2's final database: the cell mix, all 16 scan chains and the four-state run pass. So do the views check in both modes at three corners (1,624 func and 1,629 shift checks a corner within 5 ps, the worst 4.61 ps) and the drop-in top (2,088 / 2,232 V7 cuts on VDD / VSS, no router marker). The clock report fails at both corners on the schedule alone, and the schedule table fails.

By the project's rule (SIGNOFF PASS and every own check passed) release 1.11 is not signed off in full: the skew schedule misses (signoff/pending).

Weaknesses found in this work are listed in runs/release-12.rst, runs/trim-1.rst, runs/trim-2.rst, runs/release-13.rst and runs/release-14.rst. Trial trim-5 (runs/trim-5.rst, not in the flow) moved the crossbar's two late leaves to another leaf driver's net; they and that driver's leaves came later. Trials trim-6 and trim-7 (runs/trim-6.rst) moved the four late registers alone, which the flow now does, beside a load on the register root that is not kept.

Scripts and patches of earlier trials stay in runs/ outside the build and CI, each for the commit that it was run at: runs/branch-wire-1.tcl and runs/tree-spare-1.patch at e53c8d4, runs/clock-keep-1.patch at c63ea57, runs/eco-gates-1.patch at c5fd610, runs/sched-branch-1.patch to -3.patch at f1e7a4e, runs/sched-branch-4.patch at 3f2cb58, runs/supply-1.patch at 5434c1b, runs/tree-exp-4.patch at d4fce3f, runs/die-cap-1.patch at c3b6006 (in the flow since 181d3a3), runs/late-gates-1.patch at a80b83e, runs/trim-1.patch at c098512, runs/trim-2.patch to -4.patch and runs/trim-2-probe.tcl at b28f7d7, runs/trim-5.patch at f917e64, and runs/trim-6.patch and runs/trim-7.patch at 86ae869 (the trim-2 to trim-7 patches apply to flow/trim_edits.tcl).

![Placement of run release-14 by clock domain: the USB FIFOs and their clk_usb logic on the west edge, the staging array of four macro columns in clk_core, the command and status stores in the south band, the emulator FIFOs with their receive and transmit logic on the east edge, the APB logic at the north edge, and the PLL keep-out at the south-west corner](runs/placement-domains.png)

![The clk_core tree of run release-14 by level: the trunk from the port beside the keep-out north and east to the register root in the channel, the balanced levels above the leaf drivers in the channels between the macro columns, the leaf drivers with the scheduler's gate clones among the leaf buffers, and the leaf nets over the register bands](runs/clock-tree.png)

![Global-route congestion of run release-14 (release-11's global route, which release-12 to release-14 keep), usage over capacity per GCell summed over M2 to M7: the channels between the macro columns and the band north of the stores run highest, and the macros read high because their blocked tracks count as used](runs/congestion.png)

![Supply straps of run release-14: M6 straps across the whole block, and M7 straps over the macros only, which are the supply pins](runs/supply-grid.png)

## Release 1.11

Release 1.11 is commit 4433ad0, the database of run release-14 (runs/release-14.rst): release-12's ECO result with the schedule trim and later stages of 1641c94, built in g2 and g2b, equal in the trim's fingerprint and the GDS, 601e2d02d54237a91914904f71f3b53ac337c0d78a93845b26b2ccce8ff895a4. Its views were committed at bbb5969 and its record at 4433ad0. `signoff run signoff/uasp.toml --release` at 4433ad0 in g2 ended in SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them. The crossbar comes within 15 ps of its offset at both corners and the schedule table counts 3 group-corner misses, but bank 7 low's pin stays 15.6 ps late at the slow corner, so the clock report and the schedule table fail and `make signoff` would end with a failing status.

## Release 1.10

Release 1.10 is commit 1afc41b, the database of run release-13 (above): release-12's ECO result with the schedule trim and later stages of b28f7d7, built in g1 and g1b, equal at every stage, GDS 1d60f12ba75f1be5afc50a2068411389803dea37ba03b69647a3ff45022b6106. Its views were committed at bc75227 and its record at 1afc41b. `signoff run signoff/uasp.toml --release` at 1afc41b in g1 ended in SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them. The skew schedule comes closer to its offsets than in release 1.9 but still misses, so the clock report and the schedule table fail and `make signoff` would end with a failing status.

## Release 1.9

Release 1.9 is commit 28d2b5b, the database of run release-12 (runs/release-12.rst): release-11's detailed route with the ECO and later stages of a80b83e, built in e1, GDS ea019d42ba50cf296fb3bdf33886a762e89f1f0a4864203e97ff257ad8a1a520. Its views were committed at f865516 and its record at 28d2b5b. `signoff run signoff/uasp.toml --release` at 28d2b5b in e1 ended in SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them, in 2,973 s. `clk_core` meets its insertion delay and spread at both corners again; the clock report and the schedule table fail on the skew schedule alone, so `make signoff` would end with a failing status.

## Release 1.8

Release 1.8 is commit 08b47cc, the database of run release-11 (runs/release-11.rst): the mended RTL laid out from synthesis with the outline held at 169.56 x 254.34 µm, built in b2 from an empty folder and in t1, equal at every stage, GDS 4bf0251350fbabf9f92f558aa869fc811a0c6f45c82cc9d28e9ea8efb6e090e1. Its views were committed at 41ef11b. At the release commit 08b47cc, `signoff run signoff/uasp.toml --release` in t1 ended in SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them, in 3,616 s; `make signoff THREADS=6` in b2 found every stage and the views up to date by content, and its `signoff run signoff/uasp.toml` ended in SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them. Its own checks gave t1's results where they had ended when this was written: the clock report failed at both corners and the schedule table with 7 group-corner misses, and the cell mix (3.36% hold cells), all 16 scan chains, the four-state run, the six proof files of `make formal`, the views check in both modes at three corners and the drop-in top passed, so `make signoff` ended with status 2 after 4,998 s.

## Release 1.7

Release 1.7 is commit 06e1d12, the database of run release-9 (the flow at f8c4304 on release-8's detailed route, built in v10, a copy of release-8's folder, and in v10b, a copy of s9's, equal at every stage, GDS 80c4debc927e5ff57794af6f22a9913ee45a7ab2deb09618c1602b64adb50c09; uasp.v 184e5db9..., SPEFs 2aa35015... without their `*DATE` line). `make signoff THREADS=6` at 06e1d12 in v10 ended its sign-off in SIGNOFF PASS with 30 checks, `signoff run --release` there in v10b in SIGNOFF PASS with 30 checks, and build s10 made it again from an empty folder at 06e1d12 as one command on a newly set up machine, in 203 minutes: every stage's fingerprint equal to v10's, the GDS included, and SIGNOFF PASS with 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them (runs/release-9.rst, runs/release-9-s10-compare.txt). Against release 1.6 its ECO gave the far sinks of a gated leaf a clone of their gate. Its clock report and schedule table failed on the skew schedule: no macro pin at the slow corner and 6 at the fast one, 72 and 9 credit-loop registers, 4 group-corner misses. `clk_core` came at 313.0 ps latest with 52.7 ps of skew at the slow corner, and setup was +27.1 ps (runs/release-9.rst). Its RTL has the eight faults that the head mends.

## Release 1.6

Release 1.6 is commit e53c8d4, the database of run release-8 (the flow at 6faf96d on release-7's detailed route, built in v8, a copy of release-7's folder, and in v8b, a copy of s8's, equal at every stage, GDS 9ae0de65...). `make signoff THREADS=6` at e53c8d4 in v8 ended its sign-off in SIGNOFF PASS with 30 checks, and `signoff run --release` there in v8b in SIGNOFF PASS with 30 checks; build s9 made it again from an empty folder at e53c8d4 as one command (above). Against release 1.5 its ECO sized the far macro pins' taps, judged the pins that lost delay buffers at both corners and put an SLVT buffer ahead of the USB ingress high write clock's tap. Its clock report and schedule table failed on the skew schedule: no macro pin at the slow corner and 6 at the fast one, no crossbar register, 71 and 9 credit-loop registers, 4 group-corner misses. `clk_core` came at 336.5 ps latest with 76.2 ps of skew at the slow corner, and setup was +23.7 ps (runs/release-8.rst).

## Release 1.5

Release 1.5 is commit 89ca9db, the database of run release-7 (the flow at f93b532, built in r7, from a clean clone whose checkout moved to f93b532 before its ECO, and in vc, a copy of release-6's folder, equal at every stage, GDS 1031f622...). `make signoff THREADS=6` at 89ca9db in r7 ended its sign-off in SIGNOFF PASS with 30 checks, and `signoff run --release` there in vc in SIGNOFF PASS with 30 checks; build s8 made it again from an empty folder at 89ca9db as one command (runs/release-7.rst). Its clock report and schedule table failed on the skew schedule: 1 of the 30 macro pins at the slow corner (bank pair 7 high, 16.9 ps late) and 11 at the fast one, no crossbar register, 61 and 11 credit-loop registers, 6 group-corner misses (runs/release-7.rst).

## Release 1.4

Release 1.4 is commit e808e41, the database of run release-6 (the flow at 7804295, built twice, once from a clean clone with an empty build folder, equal at every stage). `signoff run signoff/uasp.toml --release` at e808e41 ended in SIGNOFF PASS with 30 checks; `make signoff` was not run there as one command. Its clock report and schedule table failed on the skew schedule: 8 of the 30 macro pins at the slow corner (23.0 to 29.8 ps late) and 12 at the fast one, 72 and 16 crossbar registers, 60 and 9 credit-loop registers, 9 group-corner misses (runs/release-6.rst).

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

## Targets and results

Two columns of figures: release 1.10's database (run release-13: release-12's ECO result with the schedule trim and later stages of b28f7d7 in build g1, a copy of e1's folder; views at bc75227, record at b28f7d7, judged by `signoff run signoff/uasp.toml --release` at 1afc41b in g1) and run release-14's (release-12's ECO result with the schedule trim and later stages of 1641c94 in build g2, a copy of g1's folder; views at bbb5969, record at 1641c94, committed at 4433ad0). Release 1.9's figures are in runs/release-12.rst, release 1.8's in runs/release-11.rst and release 1.7's in runs/release-9.rst. Timing and clock figures are on sign-off's extraction of the final layout; the clock, cell and own-check figures of run release-14 come from g2's final database. The worst paths are excerpted in runs/release-13-paths.txt and runs/release-14-paths.txt.

| Item | Target | Release 1.10, run release-13 (bc75227) | Release 1.11, run release-14 (bbb5969) |
| --- | --- | --- | --- |
| Full sign-off, both modes | SIGNOFF PASS | `signoff run --record --only placement,routing,power,slack,sdc,constrained,exceptions` at b28f7d7 (build g1): 7 checks passed; at the release commit 1afc41b `--release` (build g1): SIGNOFF PASS, 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them, in about 2,370 s | `signoff run --record --only placement,routing,power,slack,sdc,constrained,exceptions` at 1641c94 (build g2): 7 checks passed; at 4433ad0 `--release` (build g2): SIGNOFF PASS, 30 checks, `record` (16 of 16) and `rebuilt` (17 of 17) among them, in about 2,950 s |
| Builds of the stage inputs | equal | two builds (g1 and g1b at b28f7d7, each a copy of e1's folder) equal at every stage, the trim and the GDS included (1d60f12b...) (runs/release-13-compare.txt), and their 17 views byte for byte | two builds (g2 and g2b at 1641c94, each a copy of g1's folder) equal in the trim's fingerprint and the GDS (601e2d02...) |
| Core clock setup, slow corner | 1.111 ns met | +25.0 ps (`g_entry[5].in_order` to `u_loop.free_later[3]`; runs/release-13-paths.txt) | +25.0 ps (`g_entry[5].in_order` to `u_loop.free_later[3]`; runs/release-14-paths.txt) |
| Other clocks, setup | met | met | met |
| Hold, functional mode, every corner | met | +8.1 ps (fast, `g_bank[5].u_bank.write_data[1]` to the bank 5 low macro's `wd_in[1]`), +22.8 ps (slow) | +8.1 ps (fast, `g_bank[5].u_bank.write_data[1]` to the bank 5 low macro's `wd_in[1]`), +22.8 ps (slow) |
| Hold, shift mode | met | +8.1 ps (fast), +8.5 ps (slow, `scan_in[0]`) | +8.1 ps (fast), +8.8 ps (slow, `scan_in[0]`) |
| Setup / hold uncertainty | 3% of period / 8 ps | the same | the same |
| USB, emulator and APB port budgets | 1,440 / 1,600 ps; 3.5 / 4.0 ns at the pin; 5.0 ns | set; met in both modes | set; met in both modes |
| Insertion delay, any domain | at most 350 ps | met: clk_core 322.1 ps (slow), 235.6 ps (fast); every other domain at most 291.0 ps | met: clk_core 322.1 ps (slow), 235.6 ps (fast); every other domain at most 291.0 ps |
| Skew per domain | at most 80 ps outside scheduled sinks | met: clk_core 55.4 ps (slow), 41.0 ps (fast); every other domain at most 20.3 ps | met: clk_core 55.4 ps (slow), 41.0 ps (fast); every other domain at most 20.3 ps |
| Core trunk, port to the register root | 130 ps (plan, Core tree) | 114.0 ps (slow), 82.9 ps (fast) | 114.0 ps (slow), 82.9 ps (fast) |
| Skew schedule | offsets within +/-100 ps, each sink within 15 ps of its offset | missed: 1 macro pin (slow, bank 7 low 15.6 ps late) and 4 (fast); schedule table 5 group-corner misses (crossbar 1 and 3 of 256, up to 17.5 ps late; credit loop 70 and 0 of 1,036, up to 20.1 ps late; the strip-side FIFO clocks within 15 ps) | missed: 1 macro pin (slow, bank 7 low 15.6 ps late) and 4 (fast); schedule table 3 group-corner misses (crossbar 0 and 0 of 256, latest +12.6 / +14.3 ps; credit loop 70 and 0 of 1,036, up to 20.1 ps late; the strip-side FIFO clocks within 15 ps) |
| Clock-pin slew, typical corner | at most 60 ps | 53.3 ps (`g_entry[9].last_request`) | 53.3 ps (sign-off's clocks check passed) |
| Hold buffers | under 10% of standard-cell area | 3.39% counting every cell added for hold (319.6 of 9,431.3 µm²: resizer 282.3, ECO 32.6, trim 3.5, root delay chains 1.2) | 3.39% counting every cell added for hold (319.9 of 9,431.6 µm²: resizer 282.3, ECO 32.6, trim 3.8, root delay chains 1.2) |
| SLVT | at most 25% of cells | 8.2% (5,403 of 66,182) | 8.2% (5,403 of 66,186) |
| Static IR drop | at most 3% per rail | 2.14% (15.0 mV, VSS), 2.07% (14.5 mV, VDD), fed only at the 42 M7 pin shapes of each net | 2.14% (15.0 mV, VSS), 2.07% (14.5 mV, VDD), fed only at the 42 M7 pin shapes of each net |
| Supply pins a top can reach | the drop-in top joins its M8 grid | met: `make drop-in` on release-13's abstract (equal to release-11's) joins M8 straps at 10.8 µm to all 42 pin shapes of each net (2,088 V7 cuts on VDD, 2,232 on VSS), places the PLL in the notch and routes clk_core (3.51 µm) and rst_core_n (22.24 µm) with no router marker | met: `make drop-in` on release-14's abstract (equal to release-11's) joins M8 straps to all 42 pin shapes of each net (2,088 V7 cuts on VDD, 2,232 on VSS), places the PLL in the notch and routes clk_core (3.51 µm) and rst_core_n (22.24 µm) with no router marker |
| Die area | at most 43,126 µm² (169.56 x 254.34 µm) | 43,125.9 µm² (169.56 x 254.34 µm) | 43,125.9 µm² (169.56 x 254.34 µm) |
| Keep-out free of cells and routing | empty | empty | empty |
| DRC (the kit's deck) | no class of error beyond a stock block's | sign-off's drc check passed; no router marker after the ECO's third round and either trim round | sign-off's drc check passed; no router marker after the ECO's third round and either trim round |
| Cells | about 50,000 planned, 100,000 at most | 66,182 standard cells after routing, 9,431.3 µm²; 59,262 synthesized | 66,186 standard cells after routing, 9,431.6 µm²; 59,262 synthesized |
| Power | (estimate) | 125.5 mW | 125.5 mW |
| Packet cycles in the sustained workload | at most 64 | 64 | sign-off's bench check passed (19 of 19 items) |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 by the design's own bench, 20 of 20 in control logic (sign-off's mutants check passed) | 26 of 30 by the design's own bench, 20 of 20 in control logic (sign-off's mutants check passed) |
| Coverage | 90% of lines and branches | 97.9% lines, 97.2% branches (sign-off's coverage check) | 97.9% lines, 97.2% branches (sign-off's coverage check) |
| Scan shift through every chain | all 16 chains flush | all 16 | all 16 |
| Four-state simulation after reset | no control output unknown | none unknown | none unknown (6,451 samples) |
| Hand-off views at a one-instance top | each port and clock within 5 ps of flat timing, both modes and corners, every port timed flat also timed in the views | pass at the slow, typical and fast corners in both modes: 1,624 (func) and 1,629 (shift) checks a corner, the worst 4.61 ps (setup of usb_dout_stream[1] at the slow corner) | pass at the slow, typical and fast corners in both modes: 1,624 (func) and 1,629 (shift) checks a corner, the worst 4.61 ps (setup of usb_dout_stream[1] at the slow corner) |
| Uncontended staged read | at most 6 core cycles | not measured again (the RTL is release 1.8's) | not measured again (the RTL is release 1.8's) |
| CI from a clean clone | well inside 180 min, aim 20 | `.ci/run` passed from a clean clone with an empty HOME in 33.6 min (2,013 s) at 1afc41b beside g1b's views | `.ci/run` passed from a clean clone with an empty HOME in 42.7 min (2,562 s) at 4433ad0 beside g2's release run |

Figures that rest on the macros' timing rest on typical-only views with a 10% derate and are estimates. The run records are in runs/ (runs/runs.csv has one row a run).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI set: `signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage`, then the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and repair; each stage is redone only when the content of its inputs changes |
| `make gds` | the clock tree and schedule, root delays and shift-mode hold repair, global and detailed routing, the ECO rounds on sign-off's parasitics (`make eco`), the schedule trim's named clock edits and its hold and slew rounds (`make trim`), fill, the final database and netlist, and the GDS with fixed dates; every stage writes a fingerprint of its database (`*.fingerprint`) |
| `make signoff` | everything above, then the hand-off views (`make views`), the full `signoff run signoff/uasp.toml` in both modes, which compares the committed views with them, and the project's own checks, `make formal` and `make views-check` included (about 2.5 to 3.5 h from a clean checkout on 6 threads: build s8, a clean clone of release 1.5 with an empty build folder, ran it in 157 min, its ECO in two rounds; in run release-8 the ECO took 38 min in two rounds; outside CI). Each stage's hash covers the thread count, so a build at another count is made again from the first stage |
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
