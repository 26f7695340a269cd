die-cap-1: the outline held at the specification's die
======================================================

Run release-10 failed sign-off on the die area alone (44,232 µm² against at most 43,126 µm²), because ``flow/floorplan.tcl`` sizes the outline from the synthesized cell area at 53% utilization and the mended RTL's order matrices took the width one 1.08 µm step past 169.56 µm. This trial holds the width at 169.56 µm, so the outline is the specification's 169.56 x 254.34 µm, and judges the result at global route (runs/die-cap-1.patch on c3b6006's flow).

Build t1 was a clean clone at c3b6006 with the patch, with release-10's synthesized database copied in (its stage hash is the same), and ran ``make place`` and ``make groute`` on 6 threads beside CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-10 (b1)
     - die-cap-1 (t1)
   * - outline, µm
     - 171.72 x 257.58
     - 169.56 x 254.34
   * - starting utilization
     - 53.0%
     - 54.3%
   * - setup at placement (ideal clocks), ps
     - +14.5
     - -8.6
   * - setup / hold after the tree's repair, ps
     - +27.2 / +9.4
     - +32.2 / +9.8
   * - setup / hold at global route, ps
     - +40.1 / +10.0
     - +40.8 / +10.0
   * - global-route overflow
     - 0
     - 0
   * - routing usage M2 to M7, and wire length
     - 27.7%, 913,575 µm
     - 28.7%, 920,004 µm
   * - tree stage, sinks outside 15 ps of their offset
     - 1
     - 2

The outline at the limit places and global-routes with no overflow and the same timing as release-10's at global route. It was not routed, so the ECO, the schedule, sign-off and the views of such a layout are not known. It is not in the flow.
