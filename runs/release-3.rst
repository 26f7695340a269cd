release-3: make signoff at the release commit of 1.2
====================================================

Release 1.2 is commit 1a9c1c3, on route-23's database as release 1.1. No file that a stage of the flow reads differs between a60a110, where route-23 ran ``make gds`` from a clean clone with an empty build folder, and 1a9c1c3. ``make signoff THREADS=6`` ran at 1a9c1c3 from a clean clone, with a copy of route-23's build folder as build/, and found every stage up to date by the content of its inputs::

    build/uasp/7_route.odb is up to date
    build/uasp/final/uasp.odb is up to date
    build/uasp/final/uasp.gds is up to date

The views stage had no record of its inputs in that folder, so it ran sign-off's extraction and built the views, from 15:40 to 15:58. The full sign-off then compared the 17 committed views with them and ended at 16:28::

    PASS  rebuilt      17 of 17 items passed, 4 s
    SIGNOFF PASS uasp: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of sign-off's report equals release-2's: setup +25.1 ps and hold +6.9 ps in functional mode, 63,108 cells on 8,996.2 µm², 124.2 mW, IR drop 0.91% (6.372 mV), clock-pin slew 55.8 ps, 33,070 markers in the kit's stock rules (not judged), no router marker, mutants 27 of 30 with the staging pin bench and 20 of 20 in the control draw, and coverage of 97.49% of lines and 96.47% of branches. The GDS and the final netlist have release 1.1's checksums. The SPEF files differ from release-2's only in their ``*DATE`` line.

The project's own checks gave:

- clock report: pass at the slow corner (clk_core 284.0, 303.6 and 345.7 ps, skew 61.6 ps), fail at the fast corner on the skew schedule alone (clk_core 206.4, 223.6 and 251.9 ps, skew 45.5 ps)
- cell mix: pass (SLVT 8.4%, hold buffers 3.49%, keep-out empty)
- scan shift: all 16 chains pass, 256 bits each
- four-state run: pass
- ``make -j6 formal``: all six proof files pass, with their reach and control tasks failing as they must (tx_stray 355 s, ingress_push 217 s, the others under 41 s)
- views check: pass at the slow, typical and fast corners in both modes (1,624 checks a corner in ``func``, 1,347 in ``shift``), the largest difference 1.23 ps (setup of ``emu_rx_data[5]``, slow corner), then the drop-in top::

      DROP-IN FAIL: supplies: pdngen stopped: PDN-0006; clk_core 3.51 um on M5, M6; rst_core_n 22.24 um on M4, M5, M6; no router marker

``make signoff`` therefore ended with status 1 after 4,534 s, as the README states.

``signoff run signoff/uasp.toml --release`` at 1a9c1c3, in the same build folder with its own output folder and beside the run above, ended after 1,354 s in::

    SIGNOFF PASS uasp: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run`` from a clean clone with an empty HOME, 4 threads) passed at 1a9c1c3 in 1,103 s.
