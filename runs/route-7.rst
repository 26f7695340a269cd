route-7: the ECO stage in its third form (layout and timing groups only)
=========================================================================

Run route-7 ran ``make gds`` at 0f5c48d on 8 threads in the checkout and build folder of run route-6, so that only the ECO stage and the stages after it ran, and then ``signoff run signoff/uasp.toml --only slack,electrical,routing,clocks,drc,structure`` on the result. The full sign-off and the project's own checks were not run on it; they stand as run route-6 gave them.

The ECO differed from route-6's in three things (Plan, The tree as built): clock leaves are split beyond 35 µm instead of 45 µm (21 leaves, 58 sinks); the hold lists carry the data pins of the registers to be split with 15 ps taken off their slack (12 pins at the fast corner in the functional mode, 1 in shift mode, one delay buffer each); and a BUFx2 or BUFx3 driver of a net with pins over the slew limit is sized up (none was here: the two nets are driven by a BUFx5 and an AO21x2). 158 cells changed and 556 nets were routed again; the stage took 1,198 s, of which 892 s in the ECO session. Detailed routing again left 1 marker, the same M3 spacing at the same staging macro's edge.

Sign-off on the six groups::

    PASS  structure    7 of 7 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst eco_slew_223306/A 0.3216 ns (at most 0.32)
    FAIL  slack        36 of 38 items passed
            fail pending/hold/func/FF: nothing fails under the pending row uasp:slack:hold/func/FF: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row uasp:slack:hold/shift/*: remove the row
    PASS  drc          3 of 3 items passed
    OPEN  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M3: 1 in routing/violations.txt: inst:u_staging_buffer.g_bank[3].u_bank.u_low.g_256x64.u_macro and net22404 at 73.701 185.897 um
    FAIL  clocks       19 of 20 items passed
            pending/slew/* fail: nothing fails under the pending row uasp:clocks:slew/*: remove the row

Every timing item now passes in both modes at every corner: setup +9.2 ps at the slow corner, hold +3.8 ps at the fast one. The clock-pin slew at the typical corner is 54.2 ps against 60. The three pending rows that had nothing left under them were removed. Left: the one pin at 321.6 ps and the one router marker, both as in route-6.
