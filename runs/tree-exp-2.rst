tree-exp-2: the trunk and the tree above the leaf drivers on placement parasitics
==================================================================================

On sign-off's parasitics of run route-16 the register tree's first buffer (``clkbuf_0_clk_core_regs``) came 176 ps after the clock port, through the port buffer (30 ps), a wire buffer of the tree builder at (34, 70) (67 ps), the feed of the register tree at (65, 126) (128 ps) and the root at (109, 127). Each of those stages drove more than the next stage: the port buffer also fed the gate tree's root 110 um away, and the root fed five branch buffers. Below the root the tree builder's upper levels ran to buffers up to 70 um off the line towards their sinks, and the wires repeated into the north band took up to 96 ps. The two changes tried here are in ``flow/clock_top.tcl``:

- The trunk (``trunk_built``). The tree builder's wire buffers on the port net are removed, and the path from the port buffer north and then east to the register root is cut into stages of at most 90 um. The feed of the register root is the last stage; set beside the root, as in the first form, it cost a buffer delay of its own. The gate tree's root hangs on the trunk net whose driver is nearest.
- The tree above the leaf drivers (``register_top balanced``). The tree builder's buffers between the root and the 32 leaf drivers are removed, and the drivers are split by the median across the longer side of their box, level by level (``top_fanouts``), so that every driver lies the same number of levels below the root. Each buffer stands at the centre of its children's box, off the macros, and the root at the centre of the whole.

Each try ran the tree stage (``flow/cts.tcl``) on route-16's placed database on two threads and stopped once the trunk and the upper tree were built, before the macro taps, the gate delays and the leaf splits. Arrivals are at the slow corner on placement parasitics with the clock wires estimated on M5, which read route-16's tree 17 to 39 ps faster than sign-off's extraction of the routed block. They compare trees with each other and are not sign-off figures.

.. list-table:: clk_core registers (8,614) at the slow corner, placement parasitics, tree stage before the taps
   :header-rows: 1

   * - Tree
     - root output (ps)
     - earliest
     - mean
     - 99th percentile
     - latest
   * - route-16's (tree builder's upper levels, repeated branches, old trunk)
     - 146.9
     - 261.4
     - 305.9
     - 330.4
     - 331.9
   * - new trunk, tree builder's upper levels
     - 141.2
     - 244.0
     - 298.3
     - 325.2
     - 326.7
   * - new trunk, balanced top, four ways at the root (``{4 2 4}``)
     - 154.1
     - 258.8
     - 317.8
     - 341.3
     - 344.2
   * - new trunk, balanced top, two ways at the root (``{2 4 4}``)
     - 140.9
     - 244.0
     - 301.7
     - 322.3
     - 325.4

The earliest registers in every row are behind clock gates, which the delay loop of the tree stage brings to the mean later. The first balanced top split four ways at its root, and the root snapped to the nearest leaf buffer, 35 um from the centre of its children: its branches took 63 to 84 ps at the slow corner and the latest register came at 359.3 ps at the end of the tree stage. With the root set at the centre and off the macros, the four-way root still drove four wires of about 100 um, whose stage took 45 ps at the fast corner against 20 to 25 ps for the stages below. Splitting two ways at the root and four ways below gave the lowest latest register and the same depth.

The trunk alone gains 5.7 ps at the root, since the root sits 182 um (Manhattan) from the port and each stage of about 90 um costs 50 to 60 ps at the slow corner, whichever way the path is cut. On these parasitics the balanced top is no faster than the tree builder's own at the latest register (325.4 against 326.7 ps). Its aim is the routed block, where route-16's repeated branches into the north band took up to 96 ps on sign-off's parasitics but only a fraction of that here, so the choice between the two is left to the routed runs (route-19 and route-20).

A further try moved the strip-side macro clock pins (offset 0) a level above their nearest leaf buffer, so that they come early and the delay loop brings them to the offset. At the end of the tree stage on global-route parasitics they came at -5.3 to +8.9 ps against their domain means, all within the tolerance of 15 ps.
