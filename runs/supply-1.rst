supply-1: M7 supply pins over the macros, built before placement
================================================================

The block's supply pins were its M6 straps, which a top's M8 grid cannot reach through the M7 cover of the abstract (PDN-0006 in the drop-in check). Runs route-22 and route-24 gave the block M7 straps of 0.288 µm at 10.8 µm over the whole core, 16 for each net, and both cost the core tree its latest register. This run first looked for the reason in the routed clock nets of route-23 and route-24, then placed M7 straps only over the macros, and ran the flow from the floorplan (``make groute THREADS=3`` in a build folder holding copies of route-23's synthesis and floorplan databases). The floorplan stage ran again, since ``flow/settings.tcl`` had changed, and gave route-23's database byte for byte. The run used the flow that 5434c1b commits, but for the wording of one comment in ``flow/settings.tcl`` and of the Makefile's note on ``make drop-in``.

Cause
-----

Route-24 kept route-23's placement and tree, so its clock nets can be matched by name. For each ``clk_core`` net above the leaves and each net of the macro branch (286 nets), the routed length per layer, the vias and the detour (routed length over the half-perimeter of the pins' box) were read from both detailed routes (``7_1_droute.odb``), and the guide lengths from both global routes. Over all 286 nets the wire hardly moved (9,184 against 9,064 µm, 5,154 against 5,127 vias), but single nets did, and every change seen in the detailed route was already in the global route. The nets that changed by 10 µm or more on one layer:

.. list-table:: clk_core nets above the leaves, route-23 and route-24, detailed route (global route in brackets)
   :header-rows: 1

   * - Net
     - Half-perimeter (µm)
     - route-23: length (µm), detour
     - route-24: length (µm), detour
     - Layers, route-23 to route-24 (µm)
     - Where
   * - gated root of scheduler entry 0
     - 61.3
     - 66.7 (66.7), 1.09
     - 141.3 (144.2), 2.31
     - M6 42.0 to 5.7, M5 9.8 to 81.8, M4 13.4 to 52.0
     - south band, y 20 to 27. Route-23 ran one M6 wire at y = 24.5 from x = 40 to 82 over the command store. Route-24 lost the M6 wire where its strap pairs at x = 68.4 and 79.2 cross the store, and went north on M5 to y = 60 and back.
   * - gated root of entry 8
     - 93.9
     - 152.5 (164.2), 1.62
     - 192.3 (193.8), 2.05
     - M7 2.6 to 37.6, M6 7.0 to 16.9, M4 65.4 to 55.7
     - south band. New M7 runs at x = 60.9 (y 32 to 56) and x = 72.1 (y 59 to 71), beside the strap pairs at x = 57.6 and 68.4 in channel 0.
   * - gated root of entry 10
     - 67.9
     - 90.9 (96.3), 1.34
     - 110.2 (110.6), 1.62
     - M6 23.7 to 11.5, M4 34.8 to 51.2, M7 0 to 12.0
     - south band, out to y = 58.8
   * - gated roots of entries 1, 2, 5, 7, 11 and 16
     - 50 to 102
     - 74 to 170, 1.33 to 2.37
     - 53 to 146, 1.05 to 1.47
     - 14 to 66 µm shorter, mostly on M5
     - south band
   * - ``clknet_macro_clk_core`` (early macro branch)
     - 257.1
     - 413.3 (414.4), 1.61
     - 409.1 (409.8), 1.59
     - M7 42.5 to 46.8, M5 182.2 to 173.5
     - whole array. Sign-off's capacitance rose from 71.3 to 76.4 fF (run route-24) at the same length.
   * - ``clknet_macro_clk_core_2``
     - 95.3
     - 176.9 (176.7), 1.86
     - 173.7 (172.1), 1.82
     - M7 29.4 to 0, M5 87.4 to 112.3, M4 6.2 to 15.4
     - channel 0. Lost its M7 run at x = 66.3 (y 143 to 173), 2 µm from the strap pair at x = 68.4. Capacitance 30.4 to 37.9 fF.
   * - ``clknet_macro_clk_core_0`` and ``_3``
     - 105, 126
     - 114.1, 157.5
     - 114.2, 158.0
     - 10 to 31 µm moved between M5 and M7
     - channel 0 and the west column
   * - ``clknet_leaf_2_clk_core``
     - 140.0
     - 140.0, 1.00
     - 140.7, 1.00
     - M5 94.2 to 49.9, M7 6.4 to 50.9
     - west column
   * - nets under the trunk rule (49)
     - 3,443 in all
     - 4,311, 1.25
     - 4,303, 1.25
     - within 1 µm a net but one, which came out 8.5 µm shorter
     -

The trunk and the register tree's upper levels, which carry twice the spacing, kept their routes. What moved were the nets routed at the minimum rule with the signals: the gated trees' roots in the south band, where the scheduler's 17 entries fan out from beside the clock entry over 50 to 100 µm, and the groups of the early macro branch in channel 0. In route-23 those nets already took detours of up to 2.4 in the global route, so their paths are decided by the last free tracks of crowded gcells. Over the command store the global router has M6 only for horizontal wires (the macro obstructs M4), and route-23's guides there stand at 5 to 6 a gcell on M6. Straps over the whole core take 6.6% of M7's capacity (895,102 to 835,686 in the global router's report), including columns of gcells in the channels and the south band, and the router then settles those nets differently. Some came out shorter, but the latest register is set by the longest branch, and the tree lost 12.8 ps at its latest register (run route-24), while sign-off's capacitance rose most on the gated nets of entries 0 and 5 and on the macro branch. Route-22's tree (another placement, so matched by role only) shows the same: the gated trees' nets took 1.31 times their half-perimeters against 1.27, and entry 11's root, which held the latest registers there, from 1.63 to 1.93 (161.6 to 187.3 µm).

Design
------

The supply pins are M7 straps over the macros only, built with the grid before placement (``flow/pdn.tcl``). Every macro gets straps of 0.288 µm at a pitch of 8.1 µm from 0.86 µm inside its west edge, VSS first and VDD 0.096 µm to its east, joined to the M6 straps by V6 arrays at a cut pitch of 0.078 µm as in route-22. A 256x64 macro carries two pairs, the 128x64 store two, a 64x64 register file one. The channels, the spine, the strips outside the macros and both bands keep all their M7 tracks, which is where the trunk, the upper tree levels and the macro branch run on M7 in route-23 (x = 57 to 72 in channel 0, 81.7 and 86.9 in the spine, 117.4 in channel 1). The straps over the command store and the status store stand in the south band, because their macros cannot be fed from the array. Without them the store would be fed over 15 µm of M5 straps of 0.12 µm from the array's M6 rows, and an estimate from the platform's M5 resistance (19.3 ohm/µm at 0.024 µm) puts that path at about 0.15 V for a macro of a few milliwatts.

A macro grid takes no ``-pins`` in pdngen, so the script makes each M7 strap a pin of its net after ``pdngen``. The grid has 42 pin shapes for each net, the shortest 16.49 µm long. The global router's M7 capacity is 875,696 (route-23: 895,102), 2.2% less.

.. list-table:: Supply pins on M7, x of the strap edges (µm, in the block)
   :header-rows: 1

   * - Macros
     - VSS
     - VDD
     - y
   * - USB FIFOs (west strip)
     - 1.936 to 2.224
     - 2.320 to 2.608
     - 87.9 to 196.5, one shape a macro
   * - staging column 0
     - 38.220, 46.320 (+0.288)
     - 38.604, 46.704 (+0.288)
     - 60.9 to 223.5, one shape a macro
   * - staging column 1
     - 69.940, 78.040
     - 70.324, 78.424
     - as column 0
   * - staging column 2
     - 90.660, 98.760
     - 91.044, 99.144
     - as column 0
   * - staging column 3
     - 122.380, 130.480
     - 122.764, 130.864
     - as column 0
   * - command store
     - 64.440, 72.540
     - 64.824, 72.924
     - 1.4 to 39.9
   * - status store
     - 96.160, 104.260
     - 96.544, 104.644
     - 1.4 to 18.3
   * - emulator FIFOs (east strip)
     - 160.976
     - 161.360
     - 98.7 to 153.3, one shape a macro

A top joins the pins with horizontal M8 straps. Each net's M8 straps must lie no more than 16.0 µm apart (the shortest pin less an M8 strap of 0.48 µm), so that every pin shape takes at least one V7 array, and the top needs no other offset, since the pins run across the M8 direction. The pins are not joined to each other on M7, only through the block's M6 straps.

Tree stage
----------

Placement came out differently from route-23's, as in route-22. Its routability passes saw the M7 capacity that the straps take over the macros (79.2 against 63.5 overflow in the first routability pass), and the placed database read -0.47 ps of setup against route-23's +15.46 ps.

``make tree-estimate`` read the tree stage's database at both corners on global-route parasitics. Route-23's row at the slow corner is this script on route-23's own ``5_1_cts_tree.odb`` and gave run tree-exp-3's figures again. Its fast row is from run tree-exp-3.

.. list-table:: clk_core at the end of the tree stage, ``scripts/tree_estimate.tcl``, global-route parasitics
   :header-rows: 1

   * - Run
     - Slow: earliest, mean, latest, spread (ps)
     - Slow: macro offsets (ps), pins outside 15 ps of -55
     - Fast: earliest, mean, latest, spread (ps)
     - Fast: macro offsets (ps), pins later than -40
   * - route-23
     - 305.5, 330.9, 351.0, 45.6
     - -75.5 to -56.3, 3
     - n.r., 243.9, 277.4, n.r.
     - -58.9 to -33.7, 6
   * - supply-1
     - 303.9, 335.7, 358.0, 54.1
     - -74.0 to +44.4, 21
     - 215.9, 250.7, 291.5, 75.6
     - -74.5 to -32.2, 2

The tree stage's own check, on its incremental global route, had one macro pin outside its tolerance (bank pair 6 low at -71.8 ps) against two in route-23, and the interface roots' target came 7.8 ps later (275.3 against 267.5 ps).

The latest register came 7.0 ps later at the slow corner, and the mean 4.8 ps. Most of it is the trunk. The register root, the centre of the 32 leaf drivers, moved 1.75 µm north with the new placement, to (86.8, 129.6) µm, and the trunk from the port buffer grew from 178.6 to 180.4 µm. ``build_trunk`` cuts it into stages of at most 90 µm, so it took a third ``BUFx24`` (``clkbuf_trunk_clk_core_1`` at (31.0, 62.1) µm), and the register root's output came at 146.8 ps against 141.0 ps on placement parasitics. The latest registers moved from route-23's ``clkbuf_leaf_59`` (351.0 ps) to a leaf split buffer of bank pair 5's read registers (``clock_leaf_split_11``, 358.0 ps, behind ``clkbuf_top_2_7`` at 276 ps and ``clkbuf_5_23_0`` at 312 ps).

The macro branch is the larger miss. On the same parasitics the pins of the south-east group (bank pairs 4 and 5, the stores and the emulator FIFO) came 75 to 100 ps later than their offset at the slow corner, at +20.6 to +44.4 ps from the mean, but within 13 ps of it at the fast corner. The tree stage had judged the same pins within 15 ps on its own incremental global route. The estimate routes the block again from scratch, and there the early branch's net ``clknet_macro_clk_core``, one ``BUFx24`` beside the trunk driving six group buffers over a box of 261 µm half-perimeter, came out 464.0 µm long (a detour of 1.78, M6 183.5 to 223.4 µm and M7 50.2 to 74.1 µm) against 408.1 µm in the tree stage's route. Route-23's net read 415.0 and 418.4 µm in the same two routes. A hold path into bank pair 4 high, timed the same way, shows where the time goes::

         6   86.0   22.4   46.4  115.2 ^ clkbuf_macro_clk_core/Y (BUFx24_ASAP7_75t_SL)
         4   26.8   45.9  198.3  313.5 ^ clkbuf_macro_clk_core_1/Y (BUFx16f_ASAP7_75t_SL)
         1   26.4   46.8   48.3  361.8 ^ tap_u_staging_buffer_g_bank4_u_bank_u_high_g_256x64_u_macro_clk14823/Y (BUFx8_ASAP7_75t_SL)
                    38.7    8.3  370.1 ^ u_staging_buffer.g_bank[4].u_bank.u_high.g_256x64.u_macro/clk (fakeram_256x64)

The 198.3 ps to the group buffer's output is mostly the wire of the branch net up to its input (86.0 fF on the net). The branch thus hangs the far groups on one long net at the minimum rule, and its delay follows whatever path the global router finds for it, as the capacitance of the same net did in route-24 (71.3 to 76.4 fF). That the lateness shrinks at the fast corner, where the wire keeps its delay, was not explained.

Global route
------------

Global routing ended with no overflow, M7 at 10.03% of its capacity (route-23: 9.36%). Repair took setup from -47.3 ps to +39.7 ps, one endpoint left inside the 40 ps margin (route-23: -47.0 to +40.2 ps). Hold, before its repair, stood at -112.7 ps on 1,529 endpoints, the worst at bank pair 4 high's data inputs, against -29.1 ps on 391 endpoints in route-23. That is the late macro clock of the tree estimate. The hold repair ran 31 minutes without finishing, where route-23's whole repair took 325 s, and it was stopped, so the run has no ``6_groute.odb`` and no hold figure after repair.

::

    [INFO RSZ-0046] Found 1529 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -112.669 | -70320.742 | u_staging_buffer.g_bank[4].u_bank.u_high.g_256x64.u_macro/wd_in[3]

.. list-table:: Global route, ``logs/6_groute.log``
   :header-rows: 1

   * - Run
     - Overflow
     - M7 usage
     - Setup after repair (ps)
     - Hold before repair (ps, endpoints)
     - Hold after repair (ps)
   * - route-23
     - 0
     - 9.36%
     - +40.2
     - -29.1, 391
     - +10.0
   * - route-24
     - 0
     - 10.84%
     - +41.0
     - n.r.
     - +10.0
   * - supply-1
     - 0
     - 10.03%
     - +39.7
     - -112.7, 1,529
     - not reached

The same table of clock nets, from the tree stage's own guides (``5_1_cts_tree.odb``) and from a fresh global route of that database with the estimate's settings, by role:

.. list-table:: clk_core nets above the leaves at the tree stage, guides: nets, length (µm), length over half-perimeter, M7 (µm)
   :header-rows: 1

   * - Nets
     - route-23, tree stage's route
     - supply-1, tree stage's route
     - route-23, fresh route
     - supply-1, fresh route
   * - trunk rule
     - 49, 4,281, 1.24, 14
     - 49, 4,261, 1.24, 0
     - 49, 4,293, 1.25, 23
     - 49, 4,250, 1.24, 1
   * - macro branch
     - 56, 1,310, 1.23, 165
     - 52, 1,252, 1.20, 135
     - 56, 1,323, 1.24, 161
     - 52, 1,337, 1.28, 183
   * - gated trees
     - 111, 2,936, 1.23, 71
     - 118, 3,274, 1.27, 165
     - 111, 3,001, 1.26, 68
     - 118, 3,221, 1.25, 67
   * - others
     - 70, 456, 1.00, 5
     - 63, 442, 1.00, 94
     - 70, 473, 1.03, 46
     - 63, 451, 1.02, 28

The trunk nets keep their routes in every case. In the fresh route of supply-1 the early branch net took 55.9 µm more and the gated root of scheduler entry 0 57.0 µm more (150.5 µm over a half-perimeter of 62.1 µm), the same kind of net that moved in route-24, and in route-23's fresh route the gated roots of entries 2 and 12 took 64.4 and 50.2 µm more than in its tree stage's. So the nets at the minimum rule change by tens of micrometres between two global routes of the same database, with or without straps.

IR drop
-------

Sign-off's drop check cannot judge a placed database. ``signoff run signoff/uasp.toml --only grid,ir -D layout=build/uasp/5_cts_connected.odb --out build/supply_ir`` passed its grid check (7 of 7 items, after ``global_connect`` had tied the cells added since the grid: 11,934 supply pins of the tree and repair cells were on no net in ``5_cts.odb``), but its drop check stopped in the extraction of its power run::

    ERROR ir           0 of 1 items passed, 201 s
            error run: extraction found no routed net; see .../supply_ir/parasitics/SS.log

Sign-off takes the sources from the pins ("a net is fed over its block pins on their highest layer"), and ``signoff/uasp.toml`` gives no ``power.sources``, so on a routed database it would feed each net over its 42 M7 pin shapes. To get a figure before routing, sign-off's own drop script of run release-2 (``ir/VDD.tcl`` and ``VSS.tcl``: the kit's sheet resistances, the pins made plain wires and the sources made the pin) was run by hand on supply-1's placed database, with the sources set to the 42 M7 pin shapes of each net and the instance powers of release-2's workload taken by instance name. Those powers sum to 124.2 mW, of which 123.6 mW found an instance of the same name. The tree and repair buffers of supply-1 carry the powers of route-23's cells of their names, which stand elsewhere, so the figure is an estimate.

.. list-table:: Static drop, supply entering only at the pins
   :header-rows: 1

   * - Run
     - Sources
     - VDD
     - VSS
     - Worst point
   * - route-23 (sign-off, release-2, routed)
     - 47 M6 pin straps each
     - 0.70% (4.9 mV)
     - 0.91% (6.37 mV)
     - array, (118.6, 102.3) and (119.1, 150.1)
   * - supply-1 (sign-off's script by hand, placed)
     - 42 M7 pin shapes each
     - 2.04% (14.3 mV)
     - 2.10% (14.7 mV)
     - north band, (94.2, 236.8) and (134.5, 232.7)

Both rails stay within the 3% limit. The worst points lie in the north band, 9 to 13 µm above the last M7 strap of the staging columns (which end at y = 223.5), where the current comes down the M5 straps and along M6 from the array.


Drop-in
-------

``flow/abstract.tcl`` was pointed at the placed database with its tree (``LAYOUT=build/uasp/5_cts.odb``). It wrote the abstract, but its read-back rejected it, since the unrouted database routes no signal on M4 while the abstract covers it::

    the abstract obstructs M4, which the block does not route on

That check is right for a routed database and was left as it is. ``make drop-in`` then read the rejected file (``DROP_IN_LEF``, with a stub timing view) and passed. The top's M8 straps at 10.8 µm joined every one of the 42 pin shapes of each net::

    DROP-IN PASS: pll of 30.0 x 30.0 um in the notch of ...; clk_core 3.51 um on M5, M6; rst_core_n 22.24 um on M4, M5, M6; VDD 2088 V7 cuts on 42 pin shapes, VSS 2232 V7 cuts on 42 pin shapes from the top's M8 straps; no router marker

``scripts/drop_in.tcl`` now also checks that each pin shape takes a V7 cut, since the pins are separate straps. With the M8 straps at 40 µm (``M8_PITCH=40``) it failed as it should::

    DROP-IN FAIL: supplies: 11 of the block's 42 VDD pin shapes on M7 take no V7 cut, the first at (96.544, 1.833) in the block; 20 of the block's 42 VSS pin shapes on M7 take no V7 cut, ...

Variant: trunk stages of 92 µm
------------------------------

The one variant aimed at the trunk. With ``trunk_spacing_um`` at 92 in ``flow/clock_top.tcl`` the trunk keeps two stages up to 184 µm, and the tree stage ran again on supply-1's placed database (``openroad -threads 3 flow/cts.tcl``, log ``5_1_cts_tree_variant.log``), followed by the same estimates. The trunk came out at 177.4 µm in two stages, with the register root at (86.8, 126.6) µm and its output at 140.6 ps on placement parasitics (route-23: 141.0 ps), and the tree stage's check had one pin outside its tolerance (the command store at -70.2 ps).

.. list-table:: clk_core at the end of the tree stage, ``scripts/tree_estimate.tcl``, global-route parasitics
   :header-rows: 1

   * - Run
     - Slow: earliest, mean, latest, spread (ps)
     - Slow: macro offsets (ps), pins outside 15 ps of -55
     - Fast: earliest, mean, latest, spread (ps)
     - Fast: macro offsets (ps), pins later than -40
   * - route-23
     - 305.5, 330.9, 351.0, 45.6
     - -75.5 to -56.3, 3
     - n.r., 243.9, 277.4, n.r.
     - -58.9 to -33.7, 6
   * - supply-1
     - 303.9, 335.7, 358.0, 54.1
     - -74.0 to +44.4, 21
     - 215.9, 250.7, 291.5, 75.6
     - -74.5 to -32.2, 2
   * - supply-1, trunk stages of 92 µm
     - 289.3, 327.6, 351.6, 62.2
     - -85.7 to -50.1, 5
     - 209.5, 241.6, 262.7, 53.2
     - -65.5 to -25.5, 9

The latest register came within 0.6 ps of route-23's at the slow corner and 14.7 ps earlier at the fast one, and the macro pins came back within -86 to -50 ps at the slow corner (the early branch's route in this global route was not measured). The earliest register now sits on scheduler entry 11's gated branch at 289.3 ps (its root buffer at 252 ps), 16.2 ps earlier than route-23's, so the spread at the slow corner rose from 45.6 to 62.2 ps. In route-23 a spread of 45.6 ps here became 61.6 ps of skew on sign-off's parasitics, so this tree could miss the 80 ps target once routed, and at the fast corner 9 macro pins came later than -40 ps against 6. The variant was not routed.

Outcome
-------

The M7 pins work for a top: the drop-in check joins every pin shape from M8 at 10.8 µm, and the drop with the supply entering only at the pins is 2.1% at most. The first tree built on them did not meet route-23's figures. At the tree stage on global-route parasitics its latest register came 7.0 ps later at the slow corner (358.0 against 351.0 ps) and 14.1 ps later at the fast one, which is more than the 5 ps allowed, and the far macro groups came up to 100 ps late of their offset, which left 1,529 hold endpoints at global route and a hold repair that did not finish. The evidence points at two parts of the tree rather than at the straps' tracks. The trunk took a third stage because the new placement moved the register root 1.75 µm north and pushed the trunk's length over twice the 90 µm stage limit, and the early macro branch hangs the far groups on one net of about 410 to 460 µm at the minimum rule, whose delay follows its global route. Trunk stages of 92 µm brought the latest register back to route-23's at both corners at the tree stage, but widened the spread by 16.6 ps at the slow corner on a gated branch, and the early macro branch is left as it was, so its delay still follows its global route. Repeaters on the branch's legs, as the legs of 50 µm of run tree-exp-3, and balanced gated trees remain the next steps. Neither the variant nor the branch was taken to global or detailed routing.

Not checked: the global-routed database (the hold repair was stopped), detailed routing, the ECO and sign-off on a routed database, so the figures here are tree-stage and placed-database figures only. The drop was not judged by sign-off itself, and its powers are route-23's. The abstract from a routed database, the kit's deck on the V6 arrays over the macros (route-22's arrays at the same cut pitch passed it, under straps of the same width) and the fast-corner tree estimate of route-23's database with this script were not run. Route-23's fast row is run tree-exp-3's.

Commands::

    make groute THREADS=3                       # stopped in the hold repair of global routing
    make tree-estimate TREE_CORNER=slow THREADS=3
    make tree-estimate TREE_CORNER=fast THREADS=3
    TREE_ODB=<route-23's 5_1_cts_tree.odb> TREE_CORNER=slow TREE_REPORT=... openroad -threads 3 scripts/tree_estimate.tcl
    LAYOUT=build/uasp/5_cts.odb openroad -threads 3 flow/abstract.tcl
    DROP_IN_LEF=<abstract_new.lef> make drop-in THREADS=3
    M8_PITCH=40 DROP_IN_LEF=<abstract_new.lef> make drop-in THREADS=3
    openroad -threads 3 flow/cts.tcl            # variant, trunk_spacing_um 92
    TREE_ODB=build/uasp/5_1_cts_tree.odb TREE_CORNER=slow|fast TREE_REPORT=... openroad -threads 3 scripts/tree_estimate.tcl
    signoff run signoff/uasp.toml --only grid,ir -D layout=build/uasp/5_cts_connected.odb --out build/supply_ir -j 3

Where the changes stand
-----------------------

The commits named above were made outside the main line. Their flow changes (``flow/pdn.tcl``, ``flow/settings.tcl`` and ``flow/clock_top.tcl``) are kept as ``runs/supply-1.patch``, which applies to db220a5, and are not in the released flow, because no database with them has been routed. The stricter drop-in check (``M8_PITCH``, and a failure for any pin shape without a V7 cut) is in the main line.
