place-2: placement at STREAMS = 17
==================================

``make place`` ran on 8 threads on the RTL of commit 0758ba5, the first with ``STREAMS`` = 17 (run streams-1 chose the size). Synthesis took 125 s, the floorplan 13 s, the power grid 58 s and placement 336 s (global placement 210 s, timing repair 7 s, detailed placement 51 s).

Synthesis gave 55,579 cells, 50,041 of them logic cells once the 5,512 buffers and 2 tie cells are set aside, and 20,742 µm². The floorplan derived an outline of 169.56 x 254.34 µm from 8,064 µm² of standard cells after the scan swap and 13,704 µm² of macros::

    standard cells 8064 um2 after the scan swap, macros 13704 um2
    outline 169.56 x 254.34 um, core 167.40 x 252.18 um
    starting utilization 53.1% (21980 um2 of 41379 um2)

Timing after placement and repair, ideal clocks, slow corner, 5% derate and the locked uncertainties, met on every clock::

    worst slack max 15.91
    clk_core     WNS      0.0 ps  TNS        0.0 ps
    == credit_loop
    u_stream_scheduler.u_pool.next_slot[9][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1054.13 1038.22   15.91 (MET)
    == crossbar
    u_staging_buffer.g_bank[0].u_bank.write_data[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1035.56  983.58   51.97 (MET)

The worst credit loop path keeps 15.9 ps, the crossbar 52.0 ps and the SRAM read paths over 500 ps. The tightest crossing is the core reset into the emulator receive domain, 374.7 ps inside its 1,111 ps bound.

.. list-table::
   :header-rows: 1

   * - Run
     - ``STREAMS``
     - Logic cells
     - Outline (µm)
     - clk_core WNS (ps)
     - TNS (ps)
   * - ci-5 (3cf7281)
     - 32
     - 66,416
     - 178.20 x 267.30
     - -43.8
     - -4,396
   * - place-2 (0758ba5)
     - 17
     - 50,041
     - 169.56 x 254.34
     - +15.9
     - 0

Hold was not reported at this stage. The same flow at 609eaaf with ``STREAMS`` = 32 had already met every clock (+0.9 ps on clk_core), after the registered one-hot lookups of that commit, but it was not recorded as a run of its own.
