views-4: shift-mode views behind the clock gates
================================================

Route-23's shift-mode views had no arc at ``scan_in[10]``, ``[11]``, ``[14]``, ``[15]`` and ``scan_out[9]``, ``[10]``, ``[11]``, ``[14]``, ``[15]``, and ``make views-check`` passed because the flat block had no timed path there either. Sign-off times these ports in shift mode. This run traced the cause, changed flow/views.tcl and scripts/views_check.tcl (1f1563d), and rebuilt the views on route-23's database in a copy of its build folder, on 2 threads::

    make views THREADS=2 RUN=route-23      # 1,918 s, sign-off's extraction included
    make views-check THREADS=2             # 1,042 s, drop-in included

Cause
-----

In shift mode both scripts read constraints/shift.sdc as sign-off reads it: parasitics, the constraints with ``::clock_tree_built`` set, and the parasitics again (flow/views.tcl reads a copy without ``set_driving_cell`` and applies the drivers afterwards). The constraints give ``clk_scan`` on the five clock ports, propagated, and case analysis 1 on ``scan_enable``. Neither script sets case analysis of its own or creates a clock, and sign-off's shift session has no generated clock either. The two sessions differ only in the SEQ libraries. Sign-off reads its own copies, in which one line of each ICG cell is blanked, the condition ``when : "(ENA) + (!ENA * SE)"`` of the falling arc from CLK to GCLK (10 lines a file, in all nine files).

``scan_enable`` drives the SE pin of every clock gate. GCLK has three arcs from CLK: a falling arc under ``(ENA) + (!ENA * SE)``, a falling arc under ``(!ENA * !SE)``, and a rising arc without a condition. OpenSTA treats the unconditioned arc as the default of the conditioned ones and disables it when one of their conditions is known to be true. With SE at 1 only the falling edge passes the gate, so the registers behind it have no rising clock edge and every path to or from them is dropped.

The figures below are from one session at the slow corner in shift mode on route-23's database and the views' SS parasitics, once with the kit's SEQ libraries and once with the edited copies. The register is ``u_stream_scheduler.g_entry[1].u_entry.din_count[1]$_SDFF_PP0_``, the first of chain 10, behind ``u_stream_scheduler.g_entry[1].u_entry.u_gate.u_icg`` (ICGx4_ASAP7_75t_SL, SE at logic 1, ENA unknown).

.. list-table::
   :header-rows: 1

   * - Report
     - Kit's SEQ Liberty
     - Condition blanked
     - Sign-off, run release-3 (shift, SS)
   * - ``report_edges`` CLK to GCLK, rise to rise
     - Disabled by constant
     - enabled
     - not reported
   * - ``report_clock_properties``
     - clk_scan, 10,000 ps, 0 and 5,000
     - the same
     - clk_scan only
   * - register clock pins with no rising clock edge
     - 2,326 of 10,182
     - 0 of 10,182
     - 0 without a clock (``constrained``)
   * - ``check_setup -unconstrained_endpoints``
     - 2,331
     - 5, the first stages of the reset synchronizers (hold false path)
     - 0 endpoints unconstrained (``constrained``)
   * - ``report_checks -from scan_in[10]``, setup / hold
     - No paths found
     - 5,303.35 / 233.55 ps
     - 5,303.355 / 233.546 ps
   * - ``report_checks -to scan_out[9]``, setup / hold
     - No paths found
     - 5,339.06 / 297.98 ps
     - 5,339.062 / 297.981 ps

The ``clocks`` property of the register's CLK pin names clk_scan in both sessions, because the falling edge still arrives. This OpenROAD's ``report_check_types`` has no ``-unconstrained`` option (STA-0562), so ``report_checks -unconstrained -to`` the register's SI pin stood in for it. On the kit's Liberty it puts that path in the unconstrained group, ending at a "rising edge-triggered flip-flop" with no clock. On the edited copy the same path is in group clk_scan with a hold slack of 233.55 ps.

The loss was wider than the nine scan ports. The 128 ``usb_cmd_data`` and 4 ``usb_cmd_bytes`` inputs reach only the gated words of the USB command FIFO, so they had no arc in the shift views either, and the hold arc of ``usb_cmd_last`` came from an ungated register. The views check passed over all of them, because it skipped a port check that neither side timed.

Fix
---

flow/views.tcl and scripts/views_check.tcl write a copy of the corner's three SEQ libraries into the build folder with that condition blanked, and read it in place of the kit's in both modes. The nine copies are byte for byte the same as sign-off's (``cmp``). The copy fails if any ICG cell of a file has not exactly one such arc, which was seen once on a copy of the RVT SS library with the condition written as ``ENA``::

    views: ICGx1_ASAP7_75t_R in .../bad.lib has no single conditioned falling arc from CLK to GCLK

A port check that neither flat timing nor the view times now passes only where the block has nothing to time. That is the case where the port is held constant (``scan_enable`` in shift mode, and 22 outputs driven by tie cells), where the input drives nothing (42 unused inputs), or where a false path of that check starts at the input or ends at the output, as the timer holds the constraints (``write_sdc``). Every other such check fails, and the first unconstrained path from the port is named where there is one. The report lists the checks that were passed over, with their reason.

Failing inputs
--------------

The new check, with the flat block on the edited libraries and the committed shift views of route-23 (``VIEW_LATE``, ``VIEW_EARLY``, ``VIEW_SDC`` from views/), fails on 285 items at the slow corner. The 141 ports have a slack flat and none in the view, ``usb_cmd_last``'s hold is 22.28 ps optimistic, and ``clk_scan``'s latest register is 26.07 ps early in the view and in its SDC (lines from the log and its report)::

    scan_in[10] has setup 5303.36 flat and none in the view
    scan_out[9] has hold 297.98 flat and none in the view
    usb_cmd_last hold differs by 22.28 ps (flat 79.22, view 101.5)
    clock clk_scan rise latest differs by -26.07 ps (flat 345.66, view 319.59)
    VIEWS CHECK FAIL (shift, slow, flat): 285 problems, see build/uasp/views_check/views_check_shift_slow.rpt

With the same old views and a copy of the final netlist (``LAYOUT``) in which the CLK pin of ``din_count[1]`` is left open, ``scan_in[10]`` has no path on either side, and the check names it::

    port scan_in[10] has no setup path flat or in the view, and no constant, open input or false path explains it (unconstrained path from scan_in[10] to u_stream_scheduler.g_entry[1].u_entry.din_count[1]$_SDFF_PP0_/SI)
    VIEWS CHECK FAIL (shift, slow, flat): 285 problems, see build/uasp/views_check/views_check_shift_slow.rpt

Results
-------

Every view was compared with the committed one of route-23 (views/). The functional views, the LEF, uasp_func.sdc and the skew table came out byte for byte the same. Each shift model gained the arcs of the 141 ports and lost none.

.. list-table:: Data ports with arcs, and the views check (worst difference, view less flat)
   :header-rows: 1

   * - Mode and corner
     - Ports with arcs, late / early, before
     - After
     - Checks
     - Untimed in the block
     - Worst difference (ps)
   * - func, slow
     - 814 / 798
     - 814 / 798
     - 1,624
     - 166
     - +1.23, setup of emu_rx_data[5]
   * - func, typ
     - 814 / 798
     - 814 / 798
     - 1,624
     - 166
     - +0.81, the same
   * - func, fast
     - 814 / 798
     - 814 / 798
     - 1,624
     - 166
     - +0.65, the same
   * - shift, slow
     - 672 / 672
     - 813 / 813
     - 1,629 (1,347 before)
     - 135
     - +1.23, the same
   * - shift, typ
     - 672 / 672
     - 813 / 813
     - 1,629
     - 135
     - +0.81, the same
   * - shift, fast
     - 672 / 672
     - 813 / 813
     - 1,629
     - 135
     - +0.64, the same

The checks that shift mode leaves untimed are the 64 open inputs and tied outputs on both checks, ``scan_enable`` on both, and the hold of the five resets. Of the 282 new checks, the largest difference is +1.07 ps (slow, setup of ``scan_in[10]``), +0.65 ps (typical) and +0.60 ps (fast, hold of ``usb_cmd_bytes[2]``).

.. list-table:: The nine scan ports at the slow corner, slack in ps, flat / view
   :header-rows: 1

   * - Port
     - Arcs before, every shift view
     - Arcs after, every shift view
     - Setup
     - Hold
   * - ``scan_in[10]``
     - none
     - setup and hold, clk_core
     - 5,303.36 / 5,304.43
     - 233.55 / 233.81
   * - ``scan_in[11]``
     - none
     - setup and hold, clk_core
     - 5,429.64 / 5,430.71
     - 112.10 / 112.36
   * - ``scan_in[14]``
     - none
     - setup and hold, clk_usb
     - 5,400.30 / 5,400.55
     - 150.93 / 151.21
   * - ``scan_in[15]``
     - none
     - setup and hold, clk_usb
     - 5,457.36 / 5,457.61
     - 102.93 / 103.21
   * - ``scan_out[9]``
     - none
     - clock to output, clk_core
     - 5,339.06 / 5,339.06
     - 297.98 / 299.04
   * - ``scan_out[10]``
     - none
     - clock to output, clk_core
     - 5,344.36 / 5,344.37
     - 298.00 / 299.06
   * - ``scan_out[11]``
     - none
     - clock to output, clk_core
     - 5,466.25 / 5,466.25
     - 188.13 / 189.18
   * - ``scan_out[14]``
     - none
     - clock to output, clk_usb
     - 5,417.02 / 5,417.04
     - 231.60 / 231.84
   * - ``scan_out[15]``
     - none
     - clock to output, clk_usb
     - 5,456.90 / 5,456.92
     - 201.59 / 201.82

Other changes in the shift views, the same in the late and the early model, in ps:

.. list-table::
   :header-rows: 1

   * - Arc or number
     - slow
     - typ
     - fast
   * - ``usb_cmd_last`` hold to clk_usb, fall / rise
     - 125.84 to 162.69 / 139.83 to 152.90
     - 102.01 to 126.21 / 114.93 to 119.51
     - 91.31 to 112.07 / 102.78 to 103.65
   * - clk_core latest register (``max_clock_tree_path``)
     - 314.18 to 340.25
     - 263.60 to 279.83
     - 238.76 to 249.03
   * - clk_usb latest / earliest register
     - 267.81 to 270.32 / unchanged
     - unchanged
     - unchanged / 131.55 to 131.06
   * - uasp_shift.sdc, ``clk_scan,latest``
     - 319.59 to 345.66
     - 267.20 to 283.43
     - 241.60 to 251.88
   * - uasp_shift.sdc, ``clk_scan,mean_late`` / ``mean_early``
     - 294.16 to 295.75 / 252.06 to 253.62
     - 240.96 to 239.60 / 207.24 to 207.14
     - 213.96 to 211.89 / 185.01 to 182.97

The latest registers of ``clk_scan`` are now the gated ones, and equal the functional ``clk_core`` figures. The register nearest the mean moved with them, at the slow corner to ``u_resequencer.u_receiver.end_delay_slot[0][2]``, the one that sign-off's shift session names, so the shift budgets in the top's SDC move by up to 2.1 ps. Between 5 and 14 further arcs a model changed by 0.001 ps, the last digit written. The flat slacks of the new ports equal sign-off's shift figures at the slow corner in run release-3 (for example ``usb_cmd_data[0]``, setup 4,468.94 ps against 4.468938 ns, and ``usb_cmd_last``, hold 79.22 ps against 0.079219 ns).

``make drop-in`` failed on the supply join, as before::

    DROP-IN FAIL: supplies: pdngen stopped: PDN-0006; clk_core 3.51 um on M5, M6; rst_core_n 22.24 um on M4, M5, M6; no router marker

Not checked
-----------

The rebuilt views were not copied into views/, so sign-off's ``rebuilt`` check will fail on the six shift models and uasp_shift.sdc until the release commits them. ``signoff run`` was not run on them. Only the ICG cells' GCLK arc was traced, and the kit's other cells were not searched for conditioned arcs that case analysis can switch off. A false path of every path from an input or to an output lets the views check pass over that check, and the check does not judge whether the exception is right. The shift-mode count of 1,347 checks in the README and the integration notes, and the remark in the notes that the nine ports are untimed, describe the committed views and were not changed.
