sched-branch: three starts for the early macro branch, judged at the tree stage
==============================================================================

Run release-5 left 8 of the 30 macro clock pins late at the slow corner on sign-off's extraction (18.4 to 35.6 ps after their -55 ps offset), each with no delay buffer that the ECO could take out. This run looked for the cause on release-5's own databases and tried three changes against it, each on a copy of release-5's build folder (placed database byte-equal to release-5's), with ``flow/cts.tcl`` run by ``make gds THREADS=6`` and stopped once the tree stage had been read. The figures are the tree stage's own schedule report (``build/uasp/reports/skew_schedule.rpt``) on global-route parasitics at the slow corner. None of the three was routed, and none is in the flow.

Cause, read on release-5
------------------------

The path from the port buffer to two far pins (bank pair 7 high and bank pair 3 low) and two near ones, traced cell by cell on release-5's tree stage with global-route parasitics and on its final database with sign-off's slow extraction (a script run on both databases; not committed):

- The early branch's arrivals on the two parasitics agree within 3 ps: bank pair 7 high 263.4 ps at the tree stage and 266.5 ps at sign-off, bank pair 3 low 266.5 and 268.2 ps.
- The register mean does not: 314.7 ps at the tree stage, 287.6 ps at sign-off. The whole move of the macro pins against the mean, 14 to 32 ps, is the register tree coming 27.1 ps earlier on sign-off's extraction than on global-route parasitics, not the branch coming later.
- On sign-off's extraction the far path spends 235 ps over about 230 µm from the port buffer's output to the pin, in five stages: the branch buffer beside the first trunk buffer (54 ps, its output net 24.2 fF over 2.8 kOhm to six groups), two ``BUFx24`` legs (51 and 37 ps), the group buffer (44 ps, four tap buffers up to 47 µm apart) and the tap buffer (41 ps), then 8 ps of wire to the pin.

So a pin that the branch reaches at -45 ps at the tree stage has no delay buffer and comes about 27 ps later at sign-off; a larger bias alone cannot help such a pin, and the far path needs about 35 ps more lead.

Attempts
--------

The baseline is build vb (f1e7a4e on release-5's placed database): its tree stage reached the far pins at -45.0 (bank pair 3 low), -58.9 and -58.7 (bank pair 5), -52.4 (bank pair 6 low), -48.1 and -52.0 (bank pair 7) and -56.5 and -58.0 ps (emulator receive and transmit FIFOs' core-side clocks), with a register mean of 318.2 ps and 2 pins outside 15 ps of their offset.

.. list-table:: far macro clock pins at the tree stage, slow corner, global-route parasitics (ps against the register mean; lower is earlier)
   :header-rows: 1

   * - Attempt (patch on f1e7a4e)
     - Bank 3 low
     - Bank 5 high / low
     - Bank 6 low
     - Bank 7 high / low
     - Emu rx / tx FIFO
     - Result
   * - vb, baseline (bias 10 ps)
     - -45.0
     - -58.9 / -58.7
     - -52.4
     - -48.1 / -52.0
     - -56.5 / -58.0
     - 2 pins outside 15 ps
   * - 1: branch fed a trunk level higher, from the port net beside the port buffer; bias 20 ps, 12 delay steps (runs/sched-branch-1.patch)
     - -40.0
     - -65.0 / -64.6
     - -47.3
     - -43.1 / -47.0
     - -62.4 / -64.0
     - the branch starts at the block edge and its far legs grow from 207 to 295 µm (three repeaters), so the far north pins come 5 ps later; stopped in global route
   * - 2: a second start beside the register root, on the trunk net into it, each group taking the start with the smaller arrival plus 1 ps/µm (runs/sched-branch-2.patch)
     - +16.6
     - -22.4 / -21.9
     - +10.6
     - +13.5 / +9.7
     - -20.4 / -21.4
     - three groups took the second start, whose one buffer then drove three long wires: 100 ps from its output to the next stage; 18 pins outside 15 ps
   * - 3: a start buffer for each group beside the branch buffer; bias 25 ps (runs/sched-branch-3.patch)
     - -34.4
     - -45.3 / -45.3
     - -40.7
     - -37.5 / -41.3
     - -42.9 / -44.6
     - the extra stage cost more than the branch buffer's shorter wires saved: the far pins came 10 to 14 ps later; the near pins reached the 25 ps bias with delay buffers (-69 to -87 ps)

Each attempt left the far pins later than the baseline, so the flow keeps release-5's branch. Stage delays of 35 to 55 ps per ``BUFx24`` over 50 to 90 µm of wire are what the far path is made of; a faster far path needs its long legs on the upper layers or a tap from the register tree nearer the far banks, neither of which was tried. The skew schedule stays in signoff/pending.

Attempt 4: the branch's nets on the upper layers (sched-eco session)
--------------------------------------------------------------------

A fourth trial, run on a copy of release-6's placed database (build ve, byte-equal to build vb's) with ``flow/cts.tcl`` run by OpenROAD on 3 threads, not 6, gave the 14 nets of the early branch (``clknet_macro_clk_core*``) a non-default rule at the minimum width with four times the spacing on M4 and M5 and twice on M6 and M7 (runs/sched-branch-4.patch), so that global routing would find M4 and M5 dearer for them than M6 and M7. The guides that it wrote kept the long vertical runs on M5, which the M7 supply pins over the macros leave as the free vertical layer (for the branch net itself 68 µm on M5, 62 on M6 and 15 on M7; the two legs of the farthest group 47 and 44 µm on M5). At the tree stage the far pins came later, not earlier, than in vb: bank pair 3 low -39.3 ps (vb -45.0), bank pair 6 low -43.7 (-52.4), bank pair 7 -42.6 and -45.5 (-48.1 and -52.0) against the register mean, with 4 pins outside 15 ps. The thread count differs from vb's, so the tree is not the same tree, but the layers did not move. The trial was not routed, and the flow keeps the branch as it was.

The far pins are now taken earlier by the ECO on sign-off's own extraction (``flow/eco_schedule.tcl``): a late macro clock pin with no delay buffer left loses its tap buffer and hangs on the group net (run sched-eco-1).
