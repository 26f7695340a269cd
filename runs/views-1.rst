views-1: the hand-off views at a top
====================================

The views of run route-8 (2a90783, written by ``make views`` after its sign-off run: uasp_slow.lib and uasp_fast.lib from ``write_timing_model``, the SPEF per corner, uasp.lef and uasp.v) were checked at a top for the first time with ``scripts/views_check.tcl``, one corner a session on 3 threads (``make views-check THREADS=3``). The script times the routed block flat on the corner's SPEF from the views folder, writes a top netlist with one instance of ``uasp`` whose ports are wired to top ports of the same names, times that top on the corner's view with constraints/func.sdc, and compares the worst setup and hold slack of every port. Each corner took about 3 minutes.

The view session sees the ``usb_*`` and ``apb_*`` budgets from the ideal clock edge, because ``at_mean_arrival`` finds no register at the top (the block is a hard macro there) and returns the clock alone. In the flat session they are referenced to the register nearest the mean arrival. That latency (308.99 ps late and 266.21 ps early on ``clk_apb`` at the slow corner, 289.66 and 249.07 ps on ``clk_usb``) is shown in the report as the reference and is taken out of the difference. A top that applies func.sdc to the view unchanged therefore sees these ports shifted by the whole latency. The input delays are then optimistic for setup and pessimistic for hold, and the output delays are the reverse.

Results
-------

The check fails at both corners. Every data port is optimistic in the view, at setup and at hold, beyond the tolerance of 5 ps (half of the flow's 10 ps hold margin). The figures below are the differences (view less flat less the reference) with the flat netlist taken from the views folder, which matches the views' SPEF:

=============================  =========  ====================  =========  ====================
ports and check                slow (ps)  worst port            fast (ps)  worst port
=============================  =========  ====================  =========  ====================
inputs, setup (373)            +42.10     usb_sts_ready         +25.46     usb_sts_ready
inputs, hold (373)             +31.65     usb_dout_data[85]     +14.32     usb_dout_data[7]
outputs, setup (403)           +24.55     usb_din_data[83]      +15.33     usb_din_data[83]
outputs, hold (403)            +190.97    usb_dout_ready        +94.17     usb_prime_valid
emulator link, input hold      +17.66     emu_rx_data[8]        +8.91      emu_rx_data[43]
emulator link, output hold     +11.79     emu_tx_data[25]       +5.72      emu_tx_data[25]
resets and scan_enable, setup  +289.07    rst_core_n            +201.54    rst_core_n
scan_out, setup                -318.41    scan_out[8]           -225.69    scan_out[8]
problems reported              1590                             1286
=============================  =========  ====================  =========  ====================

Three causes were traced in the path reports:

- The view's arcs carry no timing derate. ``emu_tx_data[5]`` leaves the view at 462.7 ps (rise) and 458.1 ps (fall), where the flat block gives 495.2 ps late and 424.0 ps early. The setup and hold arcs at the inputs are single values as well, so the top loses the 5% derate on both the data and the clock path, which is 15 to 30 ps at the slow corner. At the fast corner the worst flat input hold is 3.70 ps (``usb_cmd_data``), and the view shows it about 12 ps better.
- Each output has one clock-to-output table for each clock, which follows the longest path. At ``usb_dout_ready`` the view gives the earliest arrival as 630.7 ps, where the flat block gives 409.0 ps, so its hold at the top comes out 191 ps too good.
- Constraints with ``-ignore_clock_latency`` (resets, ``scan_enable``, ``scan_in``, ``scan_out``) cannot be carried by the view, whose arcs include the block's clock latency. Inputs come out one capture latency too good, and ``scan_out`` one launch latency too bad.

The final database in build/uasp/final is not the one that the views were written from. It has the later ECO (for example ``eco_leaf_split_8`` to ``_20``, and ``place13832`` as a BUFx6f), and read against the views' SPEF it leaves 128 loaded drivers without parasitics, with 184 STA-1651 warnings::

    128 loaded drivers have no parasitics in build/uasp/views/uasp_slow.spef (first eco_hold_1023316/Y)

The port figures are the same as with the views' netlist, so the ECO did not change any port path. The views must still be written again from the final database (``make signoff views``) before a top uses them.

Failing inputs
--------------

With the fast corner's view given at the slow corner (``CORNER=slow VIEW_LIB=build/uasp/views/uasp_fast.lib``), the check names the library and fails on 1,571 items, against 1,590 with the right view. The differences grow to +313.6 ps (setup, ``usb_dout_ready``) and -208.8 ps (hold, ``apb_prdata[23]``)::

    the view is library uasp_fast, not uasp_slow
    port apb_irq setup differs by 252.13 ps (flat 4491.34, view 4434.48, reference -308.99)
    port apb_irq hold differs by -207.53 ps (flat 172.38, view 231.06, reference 266.21)
    VIEWS CHECK FAIL (slow, flat): 1571 problems, see build/uasp/views_check/views_check_slow.rpt

With ``VIEWS`` naming a folder that does not exist, it stops at the first missing file::

    VIEWS CHECK FAIL (slow, flat): missing file /tmp/vc/none/uasp_slow.spef

Not checked
-----------

The clock ports themselves were not compared (insertion delay through the view's clock-tree arcs). Shift mode (constraints/shift.sdc) and the typical corner were not run. The LEF abstract was read only to link the top. Nothing was changed in the views or in ``flow/views.tcl``. Because the check fails at every port, it does not yet show whether an error of a few ps would be found on its own.
