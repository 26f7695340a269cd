clock-layers-1: tree nets on M6 and M7, macro taps beside the pins (experiment, not adopted)
==========================================================================================

Run clock-layers-1 took route-4's placed database through the back end of a33d7e1 on 3 threads with two changes, to see whether they bring clk_core under its insertion and skew limits and the macro clock pins onto their schedule:

- the tree's nets above the leaves routed on M6 and M7 (``set_routing_layers -clock M6-M7``, and the tree estimated on M6), whose resistance is 0.6 of M4's and M5's in the platform's figures;
- each early macro clock pin's own buffer set beside the pin rather than beside the tap's driver, so that the long wire is a tree net on the clock layers and not a leaf net on M2 and M3.

It stopped after detailed routing (0 violations, 4,789 s on 3 threads, no ECO) and ran ``signoff run --only slack,clocks,electrical`` on that database and the clock report on sign-off's parasitics. Its shift-mode constraints were those before the crossings exception, so its shift-mode hold figures are not comparable.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - route-5
     - clock-layers-1
   * - clk_core mean arrival on placement parasitics (ps)
     - 341.9
     - 326.2
   * - clk_core sinks, sign-off parasitics (ps)
     - 297.5 to 411.0, mean 339.3
     - 266.9 to 407.3, mean 331.9
   * - clk_core skew (ps)
     - 113.6
     - 140.4
   * - clk_core at the fast corner (ps)
     - not reported
     - 169.5 to 276.8, skew 107.2
   * - macro clock pins more than 15 ps off the schedule
     - 22
     - 26 (25 at the fast corner)
   * - clock-pin slew at the typical corner
     - 90.6 ps, 6 pins
     - 84.1 ps, 10 pins
   * - setup before any ECO (ps)
     - -29.2
     - -23.7

The upper layers took 4 to 8 ps off the latest sink and widened the skew, and the taps beside the pins did not bring the macros onto their offsets. Neither change was adopted. The tree's depth and its leaf nets on M2 and M3, not the layers of its upper nets, set its insertion delay (Plan, The tree as built).
