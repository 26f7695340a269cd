route-18 to route-21: the trunk, the balanced top and the north band
=====================================================================

Runs route-18 to route-21 tried the three causes that route-16 left in the core tree (runs tree-exp-2 and route-16): the trunk from the port to the register tree's first buffer took 176 ps against a budget of 130, the tree builder's upper levels and the repeated branches into the north band came late, and core registers were placed in the north band, which Regions gives to the APB registers. Each run was judged on sign-off's extraction of its routed block at both corners with ``scripts/clock_report.tcl``, at a fixed thread count. All of them carry the ECO change for a pin without an access point (0f93e2d): such a pin now takes the wires off the nets of its cell and row neighbours, and the route runs again before the full reroute is tried.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Reached
   * - route-18
     - 0f93e2d
     - route-16's tree and placement by hash, ECO with the port-hold listing of 4b1a111 and the access-point retry, 4 threads
     - stopped by the out-of-memory killer in the ECO's marker route, with three other runs routing; not repeated
   * - route-19
     - 8355fb2
     - attempt a alone: the trunk, with the tree builder's upper levels and the repeated branches kept; route-16's placement by hash, 3 threads
     - detailed route, then sign-off's extraction and the clock report at both corners; not taken on to the ECO. Its first detailed route was stopped by the out-of-memory killer, and the second started from its global route by hash
   * - route-20
     - 8b8f390
     - attempts a and c: the trunk and the balanced tree above the leaf drivers, the strip-side taps a level up; ``make signoff`` from a clean checkout with an empty build folder, 6 threads
     - SIGNOFF PASS, 29 checks
   * - route-21
     - dcbfb6e
     - attempts a, c and b: route-20's flow with the APB registers fenced in the north band; ``make signoff`` from a clean checkout, 6 threads
     - detailed route, then the ECO, whose marker route stopped on a pin without an access point (DRT-1231); judged before the ECO

Route-18's ECO met the access-point stop of route-17 on the same pin (``u_usb_egress.u_prime_fifo.u_write_sync.g_bit[1].u_sync.stage[1]$_DFF_P_/SE``). The retry took the wires off 9 nets beside it, and the detailed route then finished without falling back to the full reroute::

    [ERROR DRT-1231] Pin u_usb_egress.u_prime_fifo.u_write_sync.g_bit\[1\].u_sync.stage\[1\]$_DFF_P_/SE does not have access point
    ECO: detailed route stopped (DRT-1231), 1 pins without access
    ECO: 9 nets beside those pins lose their wires

Route-21's ECO met the same stop on a scheduler register and passed on the retry in the same way.

The trunk (attempt a)
---------------------

The tree builder's wire buffer on the port net goes, and the path from the port buffer at (31.0, 2.0) um north and then east to the register root is cut into stages of at most 90 um of ``BUFx24``, the last of which is the buffer that feeds the root. With the root 182 um (Manhattan) from the port, this gives two stages. Layers, width and spacing are those of the trunk rule (M4 to M7, minimum width, twice the spacing). A trunk three times the minimum width on M6 and M7 passed the kit's deck when drawn over route-13's route (run trunk-width-1), but could not be routed within 10 GB and is not a width that the technology LEF lists, so it is not used. In route-20 the trunk took 127.2 ps at the slow corner and 95.3 ps at the fast one, against 165.2 ps at the slow corner in route-13, where the trunk's four buffers each drove more than the next stage.

::

    clk_core trunk: 127.2 ps from the port to the output of the register root clkbuf_0_clk_core_regs

Its two stages cost 60 and 37 ps at the slow corner (``clkbuf_regs_0_clk_core/Y`` at 90.3 ps, ``clkbuf_0_clk_core_regs/Y`` at 127.2 ps in the worst setup path, runs/route-20-paths.txt), so the trunk is now within its budget but leaves no room for a longer path.

The balanced top (attempt c)
----------------------------

The tree builder's 14 buffers between the register root and the 32 leaf drivers are replaced by 10 of the flow's own, splitting two ways at the root and four ways below, each at the centre of its children's box (run tree-exp-2 chose the split). The root was set at (86.8, 127.8) um in the spine and legalized into the channel at (65.3, 127.7) um. The gated branches, the leaf level and the leaf splits are as before.

With the trunk alone (route-19) the latest core register came at 326.6 ps at the slow corner before the ECO, against 386.7 ps in route-16, and the skew at 63.4 and 60.1 ps, so the trunk is what brought the insertion delay within its limit. Route-19's trunk took 140.4 ps, since its root, the tree builder's, stood at (87.4, 127.1) um, 22 um further from the port than route-20's legalized root. The balanced top of route-20 came 19 ps later at the latest register (345.8 ps before the ECO), because the tree builder's own upper levels are a level shallower towards the latest sinks, but it cut the skew at the fast corner from 60.1 to 45.4 ps and the slow corner's schedule misses before the ECO from 12 to 4 (route-20 also taps the strip-side pins a level up). The repeated branches into the north band, which took up to 96 ps on one wire in route-16, are gone in both. Route-20 meets both targets at both corners with more room on skew and less on insertion, and is kept, since it signed off.

The north band (attempt b)
--------------------------

Route-21 keeps the north band above the staging array (y from 230.04 um) to the APB registers in an exclusive region, so that no core register is placed there. On the placed database the registers other than the APB ones above y = 228 um fell from 474 (213 of u_staging_buffer, 184 of u_stream_scheduler and 77 of four other units) in route-20 to none, and the other cells there from 3,542 to 672 (buffers that join no region, and the rows between the array's halo and the fence), the box of clk_core's sinks shrank from (1.1, 1.1) to (167.0, 251.9) um to (1.1, 1.1) to (167.0, 246.5) um, and the farthest sink's distance from the entry from 361.2 to 343.4 um.

The fence took the latest core register 8 ps earlier before the ECO (337.5 against 345.8 ps at the slow corner), but the skew at the fast corner rose from 45.4 to 50.6 ps, the schedule misses rose to 10 and 21, hold before the ECO fell from -15.8 to -35.0 ps, and the ECO changed 3,667 cells against route-20's 1,695. The APB tree missed its insertion limit. With its registers gathered in the band beside its pin, its mean came at 64.4 ps at the tree stage (71.8 ps in route-20), so the root delay, which aims it at the core's mean less 40 ps on placement parasitics, put 9 delay buffers ahead of it instead of 8, and on sign-off's parasitics its registers came at 356.1 to 363.2 ps at the slow corner, against the limit of 350. Its ECO then stopped in the marker route, whose detailed route has no retry for a pin without an access point::

    [ERROR DRT-1231] Pin u_stream_scheduler.g_entry\[10\].u_entry.sequence_number\[2\]$_SDFFE_PN0P_/SE does not have access point
    Error: eco.tcl, 372 DRT-1231

Results
-------

.. list-table:: clk_core on sign-off's parasitics (route-16 and route-19 to route-21 before the ECO, route-20 also on its final database)
   :header-rows: 1

   * - Figure
     - route-16
     - route-19 (a)
     - route-20 (a, c) before the ECO
     - route-20 final
     - route-21 (a, c, b) before the ECO
   * - registers, slow: earliest, mean, latest (ps)
     - 294.8, 330.5, 386.7
     - 263.1, 296.6, 326.6
     - 281.7, 302.0, 345.8
     - 284.5, 304.1, 345.9
     - 274.1, 295.5, 337.5
   * - skew, slow / fast (ps)
     - 92.0 / 87.1
     - 63.4 / 60.1
     - 64.1 / 45.4
     - 61.4 / 45.2
     - 63.4 / 50.6
   * - latest, fast (ps)
     - 297.6
     - 251.4
     - 252.0
     - 252.0
     - 250.0 (261.6 with the macro pins)
   * - trunk, slow / fast (ps)
     - 176 / not read
     - 140.4 / 106.3
     - 127.4 / 95.4
     - 127.2 / 95.3
     - 126.9 / 94.7
   * - schedule misses, slow / fast
     - 4 / 8
     - 12 / 21
     - 4 / 21
     - 0 / 17
     - 10 / 21
   * - other domains
     - met
     - met
     - met
     - met
     - clk_apb 363.2 ps at the slow corner, over 350
   * - setup / hold before the ECO (ps)
     - not read
     - +10.3 / -5.5
     - +4.9 / -15.8
     - +26.2 / +6.5 after it
     - -3.2 / -35.0

Route-20 is the released run. Its sign-off passed every check in both modes at every corner::

    SIGNOFF PASS uasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its own checks passed except the skew schedule at the fast corner: the clock report at the slow corner, the cell mix (SLVT 8.4%, hold buffers 3.49%, keep-out empty), all 16 scan chains and the four-state run::

    skew schedule: 17 sinks outside 15 ps of their offset (see build/uasp/reports/clock_schedule_fast.rpt)
    CLOCK REPORT FAIL: 1 of 6 items missed at the fast corner

At the fast corner the 16 core-side macro pins lie at -40.0 to -23.9 ps against -55 ps. Their offsets are built at the slow corner from the early branch off the trunk and LVT delay buffers, and the delay buffers keep more of their delay at the fast corner than the SLVT tree: pins without a delay buffer kept their offset at both corners (bank pair 0 and the USB ingress read clocks at -49 to -50 ps), those with two or three lost 10 to 20 ps of it. The shift-mode output hold that failed in route-15 and route-16 passed (+6.5 ps at the fast corner) with the port-hold listing of 4b1a111.

Not checked or not kept
-----------------------

Route-18's ECO was not repeated, since route-20 covered the same ECO changes on a new tree. Route-19 was not taken on to the ECO and sign-off, because route-20, which carries its trunk, signed off first. Route-21 is not adopted: the fence gains 8 ps on the latest core register at the slow corner but loses 5 ps of skew at the fast corner and 19 ps of hold before the ECO, and the APB tree, whose root delay follows the core mean, came 13 ps over the insertion limit. The trunk stays at the minimum width.
