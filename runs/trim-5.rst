trim-5: crossbar leaves 204 and 205 to another second-level buffer's driver (a trial)
=====================================================================================

Run release-13 left three crossbar registers (``u_tx_read.data`` bits 99, 107 and 111) outside 15 ps, on ``clkbuf_driver_19``'s leaves 204 and 205: +16.6 to +17.5 ps at the fast corner and bit 111 +15.1 ps at the slow one. ``clkbuf_driver_19`` is ``clkbuf_top_2_7``'s farthest buffer, 61 µm from it. This trial added two edits to the flow's trim of f917e64 (runs/trim-5.patch, which applies to ``flow/trim_edits.tcl`` at the commit that adds this record): leaves 204 and 205 move from ``clkbuf_driver_19`` to ``clkbuf_driver_12``, 34 µm east, whose crossbar registers came at +4.3 to +9.6 ps.

It ran round 1 alone (``TRIM_ROUND=1 openroad -threads 6 flow/trim.tcl``) in trial trim-4's build folder, a copy of build e1, on ``7_route.odb`` and trim-1's first extraction. Sign-off then extracted the result (``signoff run --only slack,electrical``), and ``scripts/schedule_table.tcl`` and ``scripts/clock_report.tcl`` read it (runs/trim-5-schedule.txt).

Result, round 1, register means 288.6 / 211.1 ps:

- Crossbar: 6 / 5 registers outside 15 ps, latest +21.9 / +21.5 ps (release-13: 1 / 3, +15.1 / +17.5 ps). The moved leaves came +19.1 to +21.9 ps, later than on ``clkbuf_driver_19``. ``clkbuf_driver_12``'s own leaves came about 7 ps later (leaf 195: +13.6 to +16.1 ps). ``clknet_driver_12``, with the two leaves 34 µm west of its others and routed again without the trunk rule, went from 4.3 fF and 1,269 ohm to 11.5 fF and 2,260 ohm in sign-off's extraction.
- Macro pins 1 / 4 (bank 7 low +15.5 ps); credit loop 70 / 0 up to +20.0 ps; ``clk_core`` 322.1 / 55.4 ps slow, 235.6 / 41.0 ps fast.
- Setup +25.0 ps; hold -11.9 ps at the fast corner, as in release-13's round 1, before the hold round.

The driver's earlier clock did not pay for the wire to leaves 34 µm away. The edit is not in the flow.
