trunk-width-1: a core trunk of three times the minimum width on M6 and M7 (trial, not adopted)
==============================================================================================

The core trunk of run route-13 keeps the minimum width, because a double width broke the rect-only rule at the vias on M4 and M5 (run route-1) and M6.W.3 on M6 (run route-2). This trial gave the trunk an odd multiple, three times the minimum width, on M6 and M7 only, on a copy of route-13's routed database (``7_route.odb``, byte for byte its ``final/uasp.odb``), and judged the result with the kit's deck. Everything ran on 2 threads, with every OpenROAD session held under 10 GB. The trunk is 50 nets: the port chain ``clknet_port_clk_core14730``, ``net14729`` and ``clk_core_regs``, and the 47 register-tree nets that route-13's tree stage gave ``clock_trunk`` (levels 0 to 3 and 5 of ``clknet_*_clk_core_regs``).

.. list-table:: The rule clock_trunk_wide
   :header-rows: 1

   * - Layers
     - Width (µm)
     - Spacing (µm)
   * - M1 to M3
     - the layer's minimum
     - the layer's minimum
   * - M4, M5
     - 0.024 (minimum)
     - 0.048 (twice the minimum)
   * - M6, M7
     - 0.096 (three times 0.032)
     - 0.064 (twice the minimum)

``scripts/trunk_width_trial.tcl`` builds the rule in odb, as flow/cts.tcl builds ``clock_trunk``, and finds the trunk by tracing the clk_core port's buffer to ``clk_core_regs`` and the register tree below it. ``TRUNK_MODE=groute`` routes the trunk again, ``TRUNK_MODE=widen`` draws the trunk's own routed wires again under the rule, and both report the trunk's length and guides per layer and its resistance.

Routing under the rule
----------------------

The trunk's wires were taken off (``odb::dbWire_destroy``), the driver pin of each trunk net was connected again to mark it, and ``global_route -start_incremental`` and ``-end_incremental`` ran. The trunk's guides came out exactly as route-13's, 4,960.7 µm of guide of which 426.4 µm is on M6 and 86.1 µm on M7, so the global router's own choice of layers under the rule was not seen.

``detailed_route`` could not be run within the memory limit. Every attempt was stopped by a watch on the session's resident memory:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Memory in the first pass
     - Stopped at
   * - the block as read, every net with its guides
     - 7.66 GB at 10%
     - 9.96 GB, about 15% of the pass
   * - guides only on the trunk (track assignment then saw 2,222 wires, not 550,593)
     - 7.46 GB at 10%
     - above 9.8 GB
   * - the same in a session of its own, ``-no_pin_access``
     - 5.40 GB at 10%, 8.89 GB at 20%
     - 10.0 GB
   * - also 13,593 nets and 48,242 cells away from the trunk's guides removed
     - 5.01 GB at 10%, 8.32 GB at 20%
     - 9.83 GB
   * - the GCell grid cut to the port chain and the first two register levels (171 by 260 of 297 by 446 GCells)
     - 3.84 GB at 10%, 4.66 GB at 20%
     - 12.7 GB, reached within 5 s
   * - the last, with ``clock_trunk`` in place of the wide rule
     - the same
     - 10.8 GB

The router's memory follows the block's area and not the nets that it routes, and the last attempt shows that the jump does not come from the wide rule. Route-13's own detailed route peaked at 13.4 GB on 8 threads. So whether the router puts the trunk on M6 and M7 under the rule, and whether it leaves no marker, is not known. Only the first attempt's commands are kept in the script (``TRUNK_MODE=groute TRUNK_DETAILED=1``). The others were sessions of their own and are not kept.

Layers of the trunk
-------------------

Route-13's routed trunk, which the widened trial keeps as it is (lengths in µm):

.. list-table::
   :header-rows: 1

   * - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - clknet_port_clk_core14730
     - 0.0
     - 0.2
     - 0.3
     - 0.3
     - 5.3
     - 67.1
     - 73.2
   * - net14729
     - 0.0
     - 0.5
     - 12.1
     - 56.4
     - 19.9
     - 0.0
     - 88.9
   * - clk_core_regs
     - 0.0
     - 0.0
     - 2.1
     - 43.5
     - 39.9
     - 0.0
     - 85.5
   * - all 50
     - 15.5
     - 68.3
     - 1,216.0
     - 1,908.5
     - 399.9
     - 85.3
     - 3,693.5

Twenty of the 50 nets have wire on M6 or M7. The port chain carries most of the M7 wire, and the register tree runs on M4 and M5 except for short M6 spans. The trunk has 73 V5 and 12 V6 cuts.

The widened trunk and the kit's deck
------------------------------------

Since the router could not run, the widened trial keeps route-13's route and draws every M6 and M7 segment of the 50 nets at 0.096 µm. The copy is checked against the routed wire, point by point, via by via and patch by patch. The final database, netlist and DEF were written by flow/finish.tcl, and the GDS by the ORFS ``do-gds`` merge with ``GDS_ALLOW_EMPTY='fake.*'``, as the Makefile's ``final`` and ``gds`` targets do. Then ``signoff run signoff/uasp.toml --only drc -j 2`` ran on this GDS and, for comparison, on route-13's unchanged GDS and database in the same build folder:

.. list-table::
   :header-rows: 1

   * - 
     - route-13
     - trunk-width-1
   * - drc
     - PASS, 3 of 3 items, 1,341 s
     - PASS, 3 of 3 items, 1,292 s
   * - rules beyond a stock block's
     - none
     - none
   * - markers in stock rules, not judged
     - 32,701 in 14 rules
     - 32,707 in 15 rules
   * - V6.M7.AUX.2 (a stock rule)
     - 0
     - 6
   * - windows checked
     - 89 of 442
     - 89 of 442

The one new class is V6.M7.AUX.2, which asks that a V6 cut be exactly as wide as the M7 across it. The 32 nm V6 of the default via breaks it on a 96 nm M7, at every one of the 6 trunk V6 cuts in the windows::

    V6.M7.AUX.2 117.632 182.528 117.664 182.56     clknet_5_25_0_clk_core_regs
    V6.M7.AUX.2 117.632 182.848 117.664 182.88     clknet_5_25_0_clk_core_regs
    V6.M7.AUX.2 109.76 164.224 109.792 164.256     clknet_5_24_0_clk_core_regs
    V6.M7.AUX.2 109.76 156.544 109.792 156.576     clknet_5_24_0_clk_core_regs
    V6.M7.AUX.2 119.168 160.704 119.2 160.736      clknet_2_3_0_clk_core_regs
    V6.M7.AUX.2 119.168 151.04 119.2 151.072       clknet_2_3_0_clk_core_regs

Sign-off counts the ``V*.M*.AUX.2`` rules among a stock block's (the grid's via arrays break them), so these markers are not judged. The deck codes V5.M6.AUX.2 on the vertical edges of M6, which are the ends of a horizontal wire, so it does not mark a 32 nm V5 on a 96 nm M6. V5.M6.AUX.2 marked the same 18 places on the trunk in both runs. No M6.W.3, M7.W.*, V5 or V6 enclosure or M6 and M7 spacing marker lies on the trunk in either run. The other markers on the trunk are the same in both (M5.S.5 once, V4.M5.AUX.2 7 times, both stock rules).

``scripts/trunk_width_markers.py`` matched the markers with the trunk and found how much of the trunk the windows held. The windows favour the densest wiring, and they held little of the trunk's M6:

.. list-table::
   :header-rows: 1

   * - Trunk shapes
     - In the block
     - In a checked window
   * - M6 wire (µm)
     - 404.0
     - 26.6
   * - M7 wire (µm)
     - 85.9
     - 67.0
   * - V5 cuts
     - 73
     - 17
   * - V6 cuts
     - 12
     - 6

The rect-only rule is the technology LEF's, and the router's checker judges it, not the deck. ``drt::check_drc`` over the whole block went over 9.6 GB and was stopped, so the checker ran on 17 boxes around the trunk's M6 and M7 wire, 2 µm wider on each side. It gave the same 29 markers with the wide rule as with the minimum width drawn the same way, and none of them names a trunk net.

A first widened trial lost the trunk's 695 router patches. The decoder's ``getRect`` cannot be called from Tcl, and a patch read through ``getShape`` came out as an empty box at the origin. The DRC check then failed the GDS against the database (``gds/wires``: 695 wires, vias or pins missing, one for each patch) and broke V1.M2.EN.2 (120) and M3.S.6 (2) where the patches had been. Patches are now copied from the wire's own entries, and the copy is compared with the routed wire. That comparison was seen to fail on a copy that drew every patch empty (``TRUNK TRIAL FAIL: the widened wire of clknet_port_clk_core14730 is not drawn as the routed one``), and the script fails on a missing database (``TRUNK TRIAL FAIL: no database build/uasp/none.odb``). The markers script fails on a missing DEF (``TRUNK MARKERS FAIL: no DEF build/uasp/nothing.def``).

Resistance
----------

OpenROAD's global-route estimate divides the platform's resistance per micron on M6 and M7 (11.86 and 12.53 Ω/µm) by three under the rule. On the same guides, with the rule at the minimum width and then at three times it:

.. list-table::
   :header-rows: 1

   * - Net
     - Guide (µm)
     - Minimum width (Ω, Ω/µm)
     - 0.096 µm on M6 and M7 (Ω, Ω/µm)
   * - clknet_port_clk_core14730
     - 83.2
     - 1,188.3, 14.28
     - 576.8, 6.93
   * - net14729
     - 103.2
     - 1,981.1, 19.20
     - 1,823.3, 17.67
   * - clk_core_regs
     - 124.3
     - 1,963.9, 15.80
     - 1,643.9, 13.23
   * - all 50
     - 5,201.6
     - 112,227
     - 108,331

The wide rule halves the port net's resistance and takes 3.5% off the whole trunk's, because the register tree runs on M4 and M5. OpenRCX with the platform's rules (one width a layer) extracted the same resistance before and after the widening (``clknet_port_clk_core14730`` 1,108.5 Ω and 1,112.4 Ω on 73.2 µm), so it cannot show the width.

What follows
------------

The kit's technology LEF gives M6 and M7 a width table of 0.032, 0.160, 0.288, 0.416 and 0.544 µm, which leaves out 0.096 µm, a spacing of 0.072 µm beside any wire wider than 0.032 µm, and bar-via cut classes 0.16 µm long. The checker did not mark the 0.096 µm trunk in its boxes, but the kit's next width on M6 and M7 is 0.160 µm (five times the minimum, not an even multiple). A wide trunk would also need vias as wide as the wire to keep V6.M7.AUX.2 and V5.M6.AUX.2 clean, and a spacing of at least 0.072 µm in the rule. The trunk rule in flow/cts.tcl was not changed.

Not checked
-----------

- The detailed route of the trunk under the rule, its router markers and its layers, for the memory reasons above. The widened trial is route-13's route drawn wider, and its spacing to the wires beside it was set for the narrower wire.
- The global router's choice of layers under the rule, since the incremental route kept route-13's guides.
- The deck on the 377 µm of trunk M6, 56 V5 cuts and 6 V6 cuts outside the 89 windows. No other ``--seed`` was drawn.
- The router's checker on the whole block, sign-off's routing and lvs checks (opens and shorts of the widened trunk), and timing of the trunk on sign-off's parasitics.
