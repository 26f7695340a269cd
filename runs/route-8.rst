route-8: full sign-off passes
=============================

Run route-8 ran ``make signoff`` at 2a90783 on 8 threads in the checkout and build folder of runs route-6 and route-7. The stages up to detailed routing were taken from those runs by their input hashes, which were unchanged; the ECO stage and everything after it ran here, then the full ``signoff run signoff/uasp.toml`` in both modes and the project's own checks.

The ECO differed from route-7's in two things (Plan, The tree as built):

- the buffer set for pins over the slew limit also takes the net's other loads that lie nearer those pins than the driver, and a BUFx2 to BUFx5 driver of such a net is sized to BUFx6f. On net13831 the BUFx5 became a BUFx6f and the new buffer took three loads (two over the limit, one beside them);
- markers left by the router are cleared by a temporary obstruction and a second route of their nets (``flow/eco_markers.tcl``). In this run the ECO's first route left none, so the step did nothing; a trial of the step on route-7's ECO database cleared that run's M3 marker in one round (24 minutes on 4 threads).

The ECO changed 153 cells and routed 536 nets again; the stage took 1,308 s. Sign-off::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  record       16 of 16 items passed
    figures: bench_packet_cycles=64 synth_cells=55555 die_area_um2=43126 core_area_um2=42215 cell_area_um2=9191.8 wire_length_um=7.2894e+05 power_mw=122.97 period_ns=1.111 setup_slack_ns=0.010373 hold_slack_ns=0.005364 timed_endpoints=55224 exceptions=28
    SIGNOFF PASS uasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that had nothing to judge say why: the configuration freezes nothing, no rebuilt view is listed, the kit has no antenna rules, no macro is a hardened block, and no fault is listed. Setup +10.4 ps at the slow corner, hold +5.4 ps at the fast corner in both modes; clock-pin slew 54.2 ps at the typical corner; static IR drop 0.95% (6.66 mV) at 123.0 mW.

The project's own checks, on sign-off's parasitics (scripts/clock_report.tcl, scripts/cell_mix.tcl, scripts/scan_shift.sh, scripts/four_state.sh): clk_core's registers arrive from 296.8 to 410.7 ps at the slow corner (mean 338.6 ps, skew 113.9 ps; 418.6 ps with its macros) and from 190.1 to 294.9 ps at the fast corner (skew 104.8 ps, 309.8 ps with its macros); clk_emu_tx reaches 377.5 ps at its FIFO macro at the slow corner; 22 (slow) and 24 (fast) macro clock pins lie more than 15 ps off their offsets. These three targets are missed and stand in signoff/pending. Every other domain is under 350 ps and 80 ps. SLVT 6.9% (4,502 of 65,660 standard cells); hold buffers 6.34% of standard-cell area (582.7 of 9,191.8 µm²); the keep-out is empty; all 16 scan chains flush 256 bits; the four-state simulation passes. ``make signoff`` ends with an error because the clock report fails, as the Makefile intends while those targets are missed.

The layout picture of this run was replaced by that of run route-11.
