release-2: make signoff at the release commit of 1.1
=====================================================

Release 1.1 is commit ccad563. Run route-23 ran ``make gds`` from a clean clone with an empty build folder on 6 threads at a60a110, and ``make views RUN=route-23`` at 5d32735 built the views that ccad563 commits. No file that a stage of the flow reads differs between a60a110 and ccad563, and ``make signoff THREADS=6`` at ccad563 in route-23's build folder found every stage up to date by the content of its inputs::

    build/uasp/6_groute.odb is up to date
    build/uasp/7_1_droute.odb is up to date
    build/uasp/7_route.odb is up to date
    build/uasp/final/uasp.odb is up to date
    build/uasp/final/uasp.gds is up to date

It then ran sign-off's extraction of the final database, built the views from it, and ran the full sign-off, which compared the 17 committed views in views/ with those just built, from 10:50 to 11:46::

    PASS  rebuilt      17 of 17 items passed, 5 s
    SIGNOFF PASS uasp: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Figures of sign-off (report.json)
   :header-rows: 1

   * - Figure
     - Route-23 (release-2)
     - Route-20 (release-1)
   * - setup slack, functional mode, slow corner
     - +25.1 ps (``u_stream_scheduler.u_loop.grant[4]`` to ``u_pool.busy[29]``)
     - +26.2 ps (same path)
   * - hold slack, fast corner
     - +6.9 ps (a scan hop from bank pair 0 to bank pair 1)
     - +6.5 ps
   * - standard cells, area
     - 63,108, 8,996.2 µm²
     - 63,020, 8,989.7 µm²
   * - power, IR drop on the worse rail
     - 124.2 mW, 0.91% (6.37 mV)
     - 124.2 mW, 0.91% (6.39 mV)
   * - clock-pin slew at the typical corner
     - 55.8 ps
     - 55.8 ps
   * - markers in the kit's stock rules (not judged)
     - 33,070
     - 32,965
   * - mutants caught
     - 27 of 30 (26 by the design's own bench), 20 of 20
     - 26 of 30, 20 of 20

The project's own checks gave:

- clock report: pass at the slow corner (clk_core 345.7 ps latest, 61.6 ps skew, trunk 127.3 ps); fail at the fast corner on the skew schedule, 16 macro clock pins more than 15 ps off (clk_core 251.9 ps latest, 45.5 ps skew)
- cell mix: pass (SLVT 8.4%, hold buffers 3.49%, keep-out empty)
- scan shift: all 16 chains pass, 256 bits each
- four-state run: pass, 6,451 samples with no control output unknown
- ``make formal``: the three proofs pass, each control fails as it must
- views check: pass at the slow, typical and fast corners in both modes (1,624 checks a corner in ``func``, 1,347 in ``shift``), the largest difference 1.23 ps (setup of ``emu_rx_data[5]``, slow corner); the drop-in top then failed on its supply join::

      [ERROR PDN-0006] VSS on M6 is blocked by obstructions on M7 for u_uasp
      DROP-IN FAIL: supplies: PDN-0006

  The script stopped at that step, so the top's routing was not reached. After the release commit the script was changed to record a failed join and route the top all the same. Run on route-23's views (run drop-in-2) it gave::

      DROP-IN FAIL: supplies: pdngen stopped: PDN-0006; clk_core 3.51 um on M5, M6; rst_core_n 22.24 um on M4, M5, M6; no router marker

  and on route-22's views, whose supply pins are M7 straps::

      DROP-IN PASS: ... clk_core 3.51 um on M5, M6; rst_core_n 22.24 um on M4, M5, M6; VDD 6516 V7 cuts, VSS 6489 V7 cuts from the top's M8 straps; no router marker

``make signoff`` therefore ended with status 1, as the README states.

``signoff run signoff/uasp.toml --release`` at ccad563, on the same build folder with its own output folder and while the run above went on, ended in::

    SIGNOFF PASS uasp: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutant check counts only the design's own bench, which catches 26 of 30, the limit. The release bars judge sign-off's own checks; the skew schedule and the drop-in top are the project's and stay open in signoff/pending.

CI (``.ci/run`` from a clean clone with an empty HOME, 4 threads) passed at ccad563 in 1,076 s.
