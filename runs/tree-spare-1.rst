tree-spare-1: more leaf drivers for the south band's gate clones
================================================================

On release-8's final database the credit loop's latest entry registers sit behind gate clones at the far ends of two south-band level-5 nets, ``clknet_5_3_0_clk_core_regs`` (97 um, 15 loads) and ``clknet_5_10_0_clk_core_regs`` (86 um, 13 loads), and the wire from the driver to those clones takes 14 to 22 ps at the slow corner. The tree stage had planned each leaf driver with 3 loads to spare under its capacity of 12, yet 7 drivers ended over capacity and the farthest leaf lay 44.7 um from its driver.

The trial planned each driver with 5 loads to spare (runs/tree-spare-1.patch), in build vt, a copy of release-8's folder, with ``make route THREADS=6`` at e53c8d4 plus the patch from the tree stage on. The tree stage added 31 leaf drivers for the 148 gate clones instead of 17 (63 drivers instead of 49), none ended over capacity, and the farthest leaf lay 24.6 um from its driver. The detailed route was extracted by sign-off (``signoff run --only slack,electrical``) and judged against release-8's detailed route on its own extraction, before either ECO.

.. list-table:: Detailed route, before the ECO, sign-off's extraction
   :header-rows: 1

   * - Figure
     - release-8
     - tree-spare-1
   * - clk_core at the slow corner, earliest / mean / latest (skew), ps
     - 260.4 / 284.3 / 309.6 (49.2)
     - 257.1 / 285.8 / 323.5 (66.4)
   * - clk_core at the fast corner, latest (skew), ps
     - 228.1 (38.5)
     - 240.1 (54.6)
   * - credit loop registers outside 15 ps, slow / fast
     - 65 / 7
     - 128 / 48
   * - credit loop, latest entry register at the slow corner, ps
     - +25.3
     - +37.2
   * - crossbar registers outside 15 ps, slow / fast
     - 72 / 20
     - 88 / 81
   * - credit loop, worst setup at its registers, slow corner, ps
     - +19.5
     - +9.2
   * - sign-off's setup and hold slack, ps
     - +1.8 / -7.3
     - +9.2 / -19.5

The shorter leaf nets did not bring the entries in. With 14 more drivers the level above them carries more loads, the whole register spread grew by 17 ps, and the entries came later against the mean. The trial is not kept, and no ECO was run on it.
