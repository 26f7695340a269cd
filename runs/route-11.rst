route-11: the ECO redone, one hold path 0.013 ps short
=====================================================

Run route-11 ran ``make signoff`` on 8 threads at 6644bed, in a checkout whose build folder took every stage up to detailed routing from run route-10 by hash, so that only the ECO, fill, the final database and GDS were redone. The ECO took 1,208 s. The slew buffer now leaves the register's QN output ahead of it::

    ECO slew: a buffer beside _57192_/B1 _57937_/B1 u_staging_buffer.g_bank[2].u_bank.read_data[54]$_DFF_P_/SI on _07532_

Sign-off::

    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -1.3e-05 ns (at least 0), scan_in[4] to u_staging_buffer.g_bank[5].u_bank.read_data[26]$_DFF_P_/SI; 1 of 22011 endpoints miss, by 1.3e-05 ns in all
    SIGNOFF FAIL uasp (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: cell_area_um2=9003.9 wire_length_um=7.2317e+05 power_mw=124.16 setup_slack_ns=0.024912 hold_slack_ns=-1.3e-05

Structure, equivalence, gate-level simulation, power and IR, which failed in route-10, pass. The one miss is a shift-mode path from a scan input port to the SI pin of a staging read register, whose hold the ECO had not listed because its slack on the pre-ECO parasitics was above the ECO's margin of 5 ps. 6f60788 raised the listing margin to 8 ps, and run route-12 redid the ECO from the same detailed route. The endpoint was then listed at 6.7 ps, but the ECO still counted its delay buffers against 5 ps, so it and every other endpoint between 5 and 8 ps took none, and route-12's routed database came out identical to route-11's (the final stage found its inputs' hash unchanged). Route-12's sign-off was stopped after it had failed the same slack item. The ECO counts against the same 8 ps from the commit after this record; in a dry run of the ECO on route-12's hold lists it put one buffer before this pin, but that ECO has not been routed or signed off.

.. list-table:: Figures against route-8 (sign-off's parasitics; slow corner unless stated)
   :header-rows: 1

   * - Figure
     - route-8
     - route-11
   * - clk_core registers: earliest, mean, latest (ps)
     - 296.8, 338.6, 410.7
     - 261.9, 315.5, 368.0
   * - clk_core skew, slow / fast (ps)
     - 113.9 / 104.8
     - 106.2 / 84.7
   * - clk_core latest sink, slow / fast (ps)
     - 418.6 / 309.8
     - 368.0 / 272.0
   * - clk_emu_tx latest sink (ps)
     - 377.5
     - 287.5
   * - schedule misses, slow / fast
     - 22 / 24
     - 18 / 21
   * - clock-pin slew, typical corner (ps)
     - 54.2
     - 35.6
   * - setup (ps)
     - +10.4
     - +24.9
   * - hold buffers, share of standard-cell area
     - 6.34%
     - 4.47%
   * - SLVT share of cells
     - 6.9%
     - 8.5% (5,374 of 63,167)
   * - standard-cell area (µm²)
     - 9,191.8
     - 9,003.9
   * - static IR drop, worse rail
     - 0.95%
     - 0.88% (6.18 mV) at 124.2 mW

The tree figures are those of route-10, whose tree this run kept. The 16 scan chains flush and the four-state simulation passes.

The layout picture runs/routed.png is of this run's final DEF (scripts/layout_png.py).
