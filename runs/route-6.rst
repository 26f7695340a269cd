route-6: the ECO stage in its second form
=========================================

Run route-6 ran ``make signoff`` at d7c5d83 on 8 threads in the checkout and build folder of run route-5. The stages up to detailed routing were taken from route-5 by their input hashes, which were unchanged; the ECO stage and everything after it ran here, then the full ``signoff run`` in both modes and the project's own checks. A first start of this run, at e93d8e9, changed the tree stage's leaf split and so began to redo the tree; it was stopped before it wrote anything, but it had already removed the tree stage's hash file, which was written again by hand with the Makefile's own command over the unchanged inputs. From d7c5d83 the ECO's split has its own file (``flow/eco_leaves.tcl``) and the tree stage's is as built.

The ECO stage in this form (Plan, The tree as built):

- ``signoff run --only slack,electrical`` on the routed database, for sign-off's parasitics and slew report;
- four sessions of ``flow/eco_hold.tcl``, one mode and corner each: no functional hold endpoint under 5 ps; in shift mode one at the slow corner and three at the fast one, the worst -24.1 ps from ``scan_in[9]`` to a late core register;
- one session of ``flow/eco.tcl``: 8 clock leaves split (23 sinks beyond 45 µm), 2 buffers beside the 3 pins over the slew limit, setup repair from -29.2 ps, and 9 delay buffers in front of the 3 shift-mode endpoints; 97 cells changed, 376 nets routed again;
- detailed routing left 1 marker (M3 spacing at a staging macro's edge), after 1,080 s.

The stage took 1,457 s in all. Sign-off excerpts::

    FAIL  electrical   11 of 14 items passed
            fail slew/func/SS: 1 pins over; worst eco_slew_223306/A 0.3216 ns (at most 0.32)
    FAIL  slack        34 of 38 items passed
            fail hold/func/FF: -0.000435 ns (at least 0), u_stream_scheduler.g_entry[12].u_entry.state[0]$_DFF_P_/QN to u_stream_scheduler.g_entry[12].u_entry.in_order$_SDFF_PP0_/D; 1 of 21995 endpoints miss
            fail hold/shift/FF: -0.000435 ns (at least 0), the same path; 1 of 22011 endpoints miss
    FAIL  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M3: 1 in routing/violations.txt: inst:u_staging_buffer.g_bank[3].u_bank.u_low.g_256x64.u_macro and net22404 at 73.701 185.897 um
    OPEN  clocks       17 of 19 items passed
            fail slew/func/TT: 75.062 ps (at most 60), u_stream_scheduler.g_entry[13].u_entry.din_count[2]$_SDFF_PP0_/CLK; 3 of 10158 pins over
    FAIL  record       12 of 16 items passed
    SIGNOFF FAIL uasp (not signed off): 24 passed; failed: routing, slack, electrical, record; open: clocks

Setup: +7.6 ps at the slow corner (every mode and corner met). The scan paths from the scan inputs are met in shift mode, and the functional hold miss of route-5 at a staging macro's input is gone. What is left is small and each item has a cause:

- the one hold endpoint (-0.4 ps at the fast corner) is a scheduler entry's path from one register to another after the ECO split that entry's far clock leaves, which the hold lists, taken before the split, could not see;
- the one slew pin (321.6 ps) is the input of the buffer set beside two loads at the end of a long net, which its BUFx5 driver still drives alone;
- the M3 marker lies between a staging macro's obstruction and a net routed again beside its pin edge;
- the clock-pin slew (75.1 ps) is on a leaf whose far registers lie inside the ECO's 45 µm reach;
- the record compared with runs/signoff.csv, which still held run route-2's figures, and was renewed after this run (below).

The project's own checks, on sign-off's parasitics: at the slow corner clk_core's registers arrive from 296.8 to 410.6 ps (mean 338.4 ps, skew 113.9 ps; 420.0 ps with its macros), clk_usb 276.8 to 305.7 ps, clk_emu_rx 106.2 to 119.8 ps, clk_emu_tx 314.5 to 321.0 ps (377.5 ps at its FIFO macro), clk_apb 307.8 to 311.0 ps; at the fast corner clk_core spans 190.1 to 294.9 ps (skew 104.8 ps, 311.1 ps with its macros). clk_core misses the 350 ps insertion limit at the slow corner and the 80 ps skew limit at both, clk_emu_tx the insertion limit at the slow corner, and 23 (slow) and 24 (fast) macro clock pins lie more than 15 ps off their offsets. SLVT 6.9% (4,502 of 65,635 standard cells); hold buffers 6.34% of standard-cell area (582.7 of 9,188.6 µm²); the keep-out is empty; all 16 scan chains flush; the four-state simulation passes.

After the run, ``signoff run signoff/uasp.toml --only slack,exceptions --record`` on the same database (784 s) wrote its figures to runs/signoff.csv, which had held run route-2's.
