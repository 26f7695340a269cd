trim-6 and trim-7: the crossbar's latest registers to another leaf, and a load on the register root (trials)
==========================================================================================================

Run release-13 left the skew schedule short of release 1.7's figures in three places: bank 7 low's macro pin 15.6 ps late at the slow corner, four crossbar registers late on ``clkbuf_driver_19``'s leaves 204 and 205 (three of them outside 15 ps: bits 99, 107 and 111 of ``u_tx_read.data``, up to +15.1 ps slow and +17.5 ps fast), and 5 group-corner misses. These trials added two edits to round 1 of the flow's trim at 86ae869 (runs/trim-6.patch and runs/trim-7.patch apply to ``flow/trim_edits.tcl`` at 86ae869):

- ``u_tx_read.data`` bits 116 and 99 (leaf 204) and 107 and 111 (leaf 205) move to leaf 206 at (109.3, 116.1), 16 to 28 µm south, whose 18 registers came at -2.9 to +0.3 ps in release-13. Only the three leaf nets are routed again. Moving whole leaves to another driver had made them later (trial trim-5).
- A dummy load on ``clk_core_regs``, the register tree's root net between ``clkbuf_regs_0_clk_core`` and ``clkbuf_0_clk_core_regs`` (1,110 ohm of wire with the trunk rule), 5 µm before its end: CKINVDCx5p33 SLVT (3.7 fF) in trim-6, CKINVDCx8 SLVT (4.9 fF) in trim-7. Every register of ``clk_core`` would then come later by the same amount and every core-side macro pin earlier against the register mean. In release-13 the macro pins stood on average about +1 ps from their -55 ps offset at the slow corner and +10 ps at the fast one, the earliest at -8.2 ps (slow), so a shift of 0.6 to 6.8 ps would have put bank 7 low inside 15 ps at the slow corner with no other pin outside. The estimate was 3 to 5 ps.

Each ran ``make trim final gds THREADS=6`` in a copy of build g1 (release-13's folder) with the patch applied: the trim took 2,419 and 2,417 s in two rounds (round 2: 51 and 52 delay buffers for 21 and 22 hold endpoints), with no router marker and every margin met. ``scripts/schedule_table.tcl`` and ``scripts/clock_report.tcl`` then read the trim's database on its last extraction (``trim_signoff_r3``; runs/trim-6-schedule.txt and runs/trim-7-schedule.txt, whose headers name the runs t6 and t7).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-13
     - trim-6 (3.7 fF)
     - trim-7 (4.9 fF)
   * - ``clk_core`` register mean, slow / fast, ps
     - 288.5 / 211.0
     - 300.3 / 221.7
     - 302.2 / 223.7
   * - Trunk to the register root's output, slow / fast, ps
     - 114.0 / 82.9
     - 125.6 / 93.4
     - 127.4 / 95.4
   * - ``clk_core`` latest and spread, slow, ps
     - 322.1 / 55.4
     - 334.0 / 55.4
     - 335.8 / 55.4
   * - Macro pins outside 15 ps, slow / fast
     - 1 / 4
     - 7 early / 4 (bank 3 low, bank 7 pair, USB ingress high read clock -15.1 ps)
     - 12 early / 4
   * - Crossbar outside 15 ps, slow / fast
     - 1 / 3 (latest +15.1 / +17.5 ps)
     - 0 / 0 (latest +12.6 / +14.2 ps)
     - 0 / 0 (latest +12.6 / +14.3 ps)
   * - Credit loop outside 15 ps, slow / fast
     - 70 / 0, latest +20.1 ps
     - 70 / 0, latest +20.1 ps
     - 70 / 0, latest +20.1 ps
   * - Group-corner misses
     - 5
     - 6
     - 6
   * - Setup (slow) / hold (fast), sign-off's extraction of the trim
     - +25.0 / +8.1 ps
     - +23.9 / +8.2 ps
     - +23.9 / +8.2 ps

The sink move works: the four registers came at most +12.6 ps (slow) and +14.3 ps (fast),.

The root load did not work as estimated. Routed again without the trunk rule (flow/trim.tcl drops the rule on every clock net that it routes again), the root net itself made the registers about 8 ps later; the loads' share was about 1.6 ps a femtofarad. The register mean moved 11.8 and 13.7 ps at the slow corner, bank 7 low came to +3.7 and +1.9 ps, and the core-side macro pins that sat near their offset came 15 to 22 ps early. The root load is not in the flow; the sink move is (1641c94).
