trim-2 to trim-4: the schedule trim's edits, routed without the trunk rule (trials)
=====================================================================================

Three trials of the schedule trim's first round on release-12's routed database, and a probe of one edit's route. Each ran in a copy of trial trim-1's build (itself a copy of build e1), with the first round of ``flow/trim.tcl`` as the commit that adds this record has it (its later rounds' slew step came after trim-3): a clock net that a round routes again loses the trunk rule. Each ran round 1 alone (``TRIM_ROUND=1 openroad -threads 6 flow/trim.tcl`` on ``7_route.odb`` and the extraction of trim-1's first step); sign-off then extracted the result (``signoff run --only slack,electrical``), and ``scripts/schedule_table.tcl`` and ``scripts/clock_report.tcl`` read it. The edits of each are ``runs/trim-N.patch``, which applies to ``flow/trim_edits.tcl`` at the commit that adds this record; the tables are ``runs/trim-N-schedule.txt``. None of them is in the flow; the edits that are grew out of trim-4 (runs/release-13.rst).

The probe: why a rerouted clock net came back slower
-----------------------------------------------------

``runs/trim-2-probe.tcl`` makes one of trim-1's edits, ``clkbuf_5_24_0`` from ``clknet_top_2_7`` to ``clknet_top_2_8``, routes both nets again (incremental global route, then the detailed router on the routed block), and sums each net's wire per layer and its resistance from the layers' sheet resistance, vias not counted. The global route's guides of ``clknet_top_2_7`` lay on M4 to M6 both times; the detailed router left them:

.. list-table::
   :header-rows: 1

   * - ``clknet_top_2_7``
     - M2 / M3 wire
     - Wire resistance
   * - as routed in release-12
     - 0.4 / 0.5 um
     - 2,488 ohm
   * - routed again with the trunk rule (twice the spacing on M4 to M7)
     - 1.6 / 21.4 um
     - 2,995 ohm
   * - routed again without it
     - 0.1 / 1.0 um
     - 2,268 ohm

``clknet_top_2_8``, which took the buffer, came to 2,939 and 2,967 ohm (2,581 before). Among the routed block's wires the router found no room at twice the spacing on M4 to M7 and went down to M3, where the rule asks for none. Since trim-2 a net that the trim routes again keeps the tree's layers but not the rule. A net without it has more coupling capacitance: in sign-off's extraction of trim-2, ``clknet_5_0_0`` went from 10.0 to 12.7 fF and ``clknet_top_2_7`` from 18.6 to 20.3 fF with one buffer fewer.

trim-2: trim-1's edits without the rule
---------------------------------------

The six edits of trim-1 (runs/trim-1.rst). Figures at the slow / fast corner, register means 289.3 / 211.8 ps:

- Emulator receive FIFO's read clock: -5.1 / +7.4 ps (release-12: -18.7 / -0.4).
- Bank 7 high and low: +16.2 / +17.0 ps slow, +36.8 / +37.6 ps fast, on the new BUFx24 leg; bank 3 low and bank 6 low, left on ``clknet_macro_clk_core_0_leg2``, -6.4 and -2.7 ps slow. Macro pins outside 15 ps: 2 / 3.
- Crossbar: 17 / 19 outside 15 ps, latest +18.8 / +20.4 ps. ``clkbuf_5_24_0``'s leaves came +1.4 to +4.7 ps, but leaf 171 below ``clkbuf_top_2_8`` went from +12.3 to +18.8 ps.
- Credit loop: 130 / 59, latest +22.3 / +23.0 ps. Every buffer below ``clkbuf_top_2_8`` came about 8 ps later: the leaves of ``clkbuf_driver_13`` held credit-loop registers at +8.9 to +12.8 ps and now at +17.7 to +21.7 ps. ``clknet_top_2_8``, with ``clkbuf_5_24_0`` on it, went from 2,934 to 4,017 ohm and from 13.9 to 16.9 fF in sign-off's extraction. ``clkbuf_5_0_0``'s leaves, whose net took the gate clone, came 3 to 7 ps later; the entry 4 registers on the clone came +11.4 to +12.1 ps (+27.5 to +29.1 before).
- Setup +22.0 ps; hold -11.8 ps at the fast corner (15 endpoints, bank 6 to bank 7 scan paths); two signal pins 0.3 ps over the slew limit, as in trim-1. ``clk_core``: 322.1 / 55.5 ps slow, 236.3 / 41.7 ps fast.
- Group-corner misses: 6.

trim-3: bank 6 low on the new leg too
--------------------------------------

trim-2's edits with bank 6 low's tap also on the new leg, so that ``clknet_macro_clk_core_0_leg2`` keeps bank 3 low alone. Bank 6 low came +20.4 / +41.4 ps, bank 7 high and low +29.8 / +28.3 ps at the slow corner, and bank 3 low -16.3 ps: the new leg's far taps lose time in its own wire, and a leg with one near tap is too early. Crossbar 17 / 19, credit loop 130 / 58; hold -19.1 ps at the fast corner (83 endpoints into bank 7's macros).

trim-4: dummy loads off, two leaves moved, bank 3 low on a leg of its own
--------------------------------------------------------------------------

The tree stage hangs dummy loads on clock nets to balance them (``clkload*``). The edits:

- ``clkload18`` (CKINVDCx20, 11.5 fF) off ``clknet_5_24_0`` and ``clkload19`` (CKINVDCx20) off ``clknet_5_25_0``, and ``clkbuf_5_24_0``'s leaves 121 and 124 to ``clkbuf_5_28_0`` below ``clkbuf_top_2_8``; ``clkbuf_top_2_7``'s and ``clkbuf_top_2_8``'s own nets are not touched.
- ``clkload2`` (CKINVDCx8, 4.7 fF) off ``clknet_5_0_0``, with the entry 4 gate clone of trim-1.
- The read clock's delay buffer of trim-1.
- Bank 3 low's tap from ``clknet_macro_clk_core_0_leg2`` to a BUFx12f of its own beside the leg.

Figures at the slow / fast corner, register means 288.5 / 211.0 ps:

- Crossbar: 0 / 3 outside 15 ps, latest +14.9 / +17.2 ps. The three at the fast corner are on ``clkbuf_driver_19``'s leaves 204 and 205 (+16.3 to +17.2 ps), which no edit touched. Leaves 121 and 124 came -1.7 to +0.5 ps, and ``clkbuf_5_25_0``'s leaves +10.2 to +11.8 ps (+14.3 to +16.4 before).
- Credit loop: 70 / 0, latest +20.1 / +14.6 ps. The slow corner's misses are late gated registers (entries 16, 15 and 12 with 9 each) and 2 early registers of leaf 275.
- Macro pins: bank 3 low -23.9 ps at the slow corner, and bank 7 high and low +23.7 / +22.2 ps slow, +44.6 / +43.1 ps fast: the leg, routed again without bank 3 low, took 7.8 um of M2 and lost most of its M6 and M7 wire, and came to 3,182 ohm and 24.1 fF (3,561 ohm and 30.4 fF with four taps). Macro pins outside 15 ps: 3 / 3.
- The read clock: within 15 ps at both corners.
- Setup +25.0 ps; hold -11.9 ps at the fast corner (21 endpoints, scan paths into bank 3's registers, whose macro clock came early); sign-off's electrical checks pass. ``clk_core``: 322.1 / 55.4 ps slow, 235.6 / 41.0 ps fast.
- Group-corner misses: 4.

Every edit on ``clknet_macro_clk_core_0_leg2`` made the bank 7 pins later (trim-1, trim-2, trim-3 and trim-4), so the flow's trim leaves that net as the ECO made it.

Weaknesses found
----------------

- A net routed again without the trunk rule has more coupling capacitance than the tree stage planned for; the trims judge this only through sign-off's extraction of the result.
- The long macro leg's route is not held by any of these edits: each reroute of it came out differently, from 2,317 to 3,786 ohm.
- ``clkbuf_driver_19``'s leaves 204 and 205, 61 um from ``clkbuf_top_2_7``, are not mended by any edit tried here.
