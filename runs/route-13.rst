route-13: the ECO at 8 ps, signed off
======================================

Run route-13 ran ``make signoff`` on 8 threads at dffd304 (the flow of b9edba3), in a checkout whose build folder took every stage up to detailed routing from run route-11 by hash, so that the ECO, fill, the final database and GDS were redone on route-11's routed database. The ECO counted its delay buffers against the 8 ps margin at which flow/eco_hold.tcl lists hold endpoints, and took 1,273 s. Before it, on sign-off's parasitics of the detailed route, setup was +18.7 ps and hold -0.20 ps::

    ECO hold: 2 buffers before u_staging_buffer.g_bank[4].u_bank.u_high.g_256x64.u_macro/wd_in[12] (-0.2 ps)
    ECO hold: 1 buffers before u_staging_buffer.g_bank[5].u_bank.read_data[26]$_DFF_P_/SI (6.7 ps)

The second line is route-11's one miss, which now takes a delay buffer.

The first sign-off of this run failed only on the pending row that route-11 had left::

    FAIL  slack        36 of 37 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row uasp:slack:hold/shift/FF: remove the row

The row was removed (bf3bd7d), and ``signoff run signoff/uasp.toml`` was run again on the same database (1,663 s and 1,662 s)::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS uasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: cell_area_um2=9012.7 wire_length_um=7.2353e+05 power_mw=124.17 setup_slack_ns=0.028547 hold_slack_ns=0.0021

The project's own checks ran in the first ``make signoff``, on the same database:

.. list-table:: Figures against route-11 (sign-off's parasitics; slow corner unless stated)
   :header-rows: 1

   * - Figure
     - route-11
     - route-13
   * - sign-off
     - FAIL (hold, shift, fast: -0.013 ps)
     - PASS
   * - setup / hold (ps)
     - +24.9 / -0.013
     - +28.5 / +2.1
   * - clk_core registers: earliest, mean, latest (ps)
     - 261.9, 315.5, 368.0
     - 261.9, 315.3, 367.9
   * - clk_core skew, slow / fast (ps)
     - 106.2 / 84.7
     - 106.0 / 84.6
   * - schedule misses, slow / fast
     - 18 / 21
     - 18 / 21
   * - clock-pin slew, typical corner (ps)
     - 35.6
     - 35.6
   * - hold buffers, share of standard-cell area
     - 4.47%
     - 4.47% (402.8 of 9,012.7 µm²)
   * - SLVT share of cells
     - 8.5% (5,374 of 63,167)
     - 8.5% (5,374 of 63,288)
   * - static IR drop, worse rail
     - 0.88% (6.18 mV)
     - 0.88% (6.19 mV) at 124.2 mW

The 16 scan chains flush, the four-state simulation passes and the keep-out is empty. The clock figures are route-11's tree, since this run kept it: clk_core's insertion delay and skew and the skew schedule are still missed (signoff/pending).
