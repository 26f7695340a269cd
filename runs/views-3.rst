views-3: the views of the released database at a top
====================================================

``make views RUN=route-20`` wrote the hand-off views of run route-20 from its final database (sha256 c877c8a47f0d) and sign-off's parasitics of it, on 3 threads at 1bae4e8 (flow/views.tcl with the abstract of flow/abstract.tcl), in about 16 minutes: the early and late libraries per mode and corner, the top SDC per mode, the LEF abstract, the netlist, the SPEF per corner and the GDS. ``make views-check`` then timed every port and clock flat and through the views at a one-instance top, one mode and corner a session, and ran the drop-in top, in about 10 minutes. The small views are committed under views/, each with its generator and run in its first line, and ``make schedule-table RUN=route-20`` wrote views/uasp_schedule.csv and .txt.

Every check passed::

    VIEWS CHECK PASS (func, slow): 1624 checks within 5.0 ps, see build/uasp/views_check/views_check_func_slow.rpt
    VIEWS CHECK PASS (func, fast): 1624 checks within 5.0 ps, see build/uasp/views_check/views_check_func_fast.rpt
    VIEWS CHECK PASS (shift, slow): 1347 checks within 5.0 ps, see build/uasp/views_check/views_check_shift_slow.rpt
    VIEWS CHECK PASS (shift, fast): 1347 checks within 5.0 ps, see build/uasp/views_check/views_check_shift_fast.rpt
    DROP-IN PASS: pll of 30.0 x 30.0 um in the notch of build/uasp/views/uasp.lef; clk_core 3.27 um on M5, M6; rst_core_n 22.40 um on M4, M5, M6; no route

.. list-table:: Worst difference, view less flat (ps)
   :header-rows: 1

   * - Class
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - inputs, setup / hold
     - 0.34 / 0.53
     - -0.42 / 0.59
     - 0.35 / 0.53
     - -0.42 / 0.54
   * - outputs, setup / hold
     - 0.06 / 0.24
     - 0.07 / 0.11
     - 0.06 / 0.25
     - 0.08 / 0.11
   * - emulator link inputs, setup / hold
     - 1.23 / 0.31
     - 0.64 / -0.15
     - 1.24 / 0.31
     - 0.64 / -0.16
   * - emulator link outputs, setup / hold
     - -0.07 / 0.33
     - -0.10 / 0.19
     - -0.07 / 0.32
     - -0.09 / 0.19
   * - scan_in, setup
     - 0.02
     - 0.02
     - 1.11
     - 0.53
   * - scan_out, setup / hold
     - -0.01 / n/a
     - -0.01 / n/a
     - -0.09 / 1.09
     - -0.14 / 0.52
   * - clock arcs, earliest / latest
     - 1.10 / 0.09
     - 0.56 / 0.21
     - 1.10 / -0.02
     - 0.56 / 0.00

As in run views-2, the SDC's bounds for the ports timed without clock latency and its insertion delays come from the same session's measurements that the check compares against, so the check shows that the views carry the block's timing, not an independent timing of it. The typical corner has no view, and the top's power connection was not checked (doc/integration.rst).
