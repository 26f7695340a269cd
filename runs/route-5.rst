route-5: the first make signoff through every stage
===================================================

Run route-5 ran ``make signoff`` at 2b11a5a in a clean clone on 8 threads, with the build folder of run route-4. Synthesis, floorplan, power grid, placement and the clock tree were taken from route-4 by their input hashes, which were unchanged; every stage from the repair after the tree on ran here, then the full ``signoff run signoff/uasp.toml`` in both modes and the project's own checks. New against route-3: scan port buffers, split far clock leaves, delayed interface tree roots, the shift-mode crossings exception and hold repair (Plan, Timing constraints), and the ECO stage on sign-off's parasitics in its first form (repair_design, setup and hold repair in one two-corner session).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Note
   * - repair after the tree, then shift-mode hold repair
     - 267
     - functional setup +20.0 ps; shift-mode hold: 741 endpoints under 10 ps, worst -19.0 ps, met by 1,241 buffers on placement parasitics
   * - global route and repair
     - 857
     - no overflow, 26.68% of resources; setup -49.4 ps before repair and +40.1 ps after, hold +10.0 ps
   * - detailed route
     - 1,981
     - 0 violations
   * - ECO (sign-off slack check, repair, incremental route) and fill
     - 1,493
     - setup -29.2 ps on 6 endpoints before (the same crossbar bank input register as in route-3); 1,072 cells changed, 2,523 nets routed again, 0 violations
   * - final database and GDS
     - 41
     -

The full sign-off: 25 checks passed (lock, placement, size, structure, grid, design, crossings, parasitics, corners, lvs, bench, macros, coverage, gatesim, equiv, routing, drc, power, mutants, exceptions, constrained, sdc, ir, rtl, goals); slack, electrical and record failed; clocks stayed open under its pending row. Excerpts::

    fail hold/func/FF: -0.013947 ns (at least 0), u_staging_buffer.g_bank[6].u_bank.write_data[77]$_DFF_P_/QN to u_staging_buffer.g_bank[6].u_bank.u_high.g_256x64.u_macro/wd_in[13]; 1 of 21995 endpoints miss
    fail pending/setup/func/SS: nothing fails under the pending row uasp:slack:setup/func/SS: remove the row
    fail pending/output_hold/shift/*: nothing fails under the pending row uasp:slack:output_hold/shift/*: remove the row
    fail hold/shift/FF: -0.02766 ns (at least 0), scan_in[9] to u_stream_scheduler.u_pool.slot_bytes[174]$_DFFE_PP_/SI; 4 of 22011 endpoints miss
    fail pending/port_buffers: nothing fails under the pending row uasp:electrical:port_buffers: remove the row
    fail slew/func/SS: 2 pins over; worst _57117_/A2 0.367 ns (at most 0.32), _57864_/A2 0.3669 ns (at most 0.32)
    fail slew/func/TT: 90.605 ps (at most 60), u_stream_scheduler.g_entry[2].u_entry.ready_state[1]$_DFF_P_/CLK; 6 of 10158 pins over
    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:98 from constraints/shift.sdc:90
    fail setup_slack_ns: 0.029587, recorded as -0.065938 (within 0.0222)

Setup met at every corner in both modes (+29.6 ps at the slow corner), the scan ports have their buffers, and shift-mode output hold passes: three pending rows had nothing left under them. IR drop 0.95% VDD and 0.78% VSS at 123 mW (the workload at the typical corner); 0 DRC markers beyond a stock block's classes. The proof that the shift-mode exception asks for is in Plan, Timing constraints.

What was left, and why:

- The ECO's repair_design found no parasitics of its own (EST-0027) and fell back to wire-load models, so it did not see the two pins at 367 ps on a net of 88 µm from a BUFx2, and inserted 128 buffers elsewhere.
- Its hold repair timed both corners in one session, which missed the fast-corner hold on a staging macro's input that its own changes had made (-13.9 ps).
- It did not time shift mode, so the scan path from ``scan_in[9]`` to a late core register stayed short by 16.6 to 27.7 ps.
- The tree stage's leaf split treats a leaf that also carries a dummy load of the tree builder as a branch, so one scheduler entry's leaf of 52 µm kept 90.6 ps of clock-pin slew at the typical corner.
- The record check compares with runs/signoff.csv, which still held run route-2's figures.

The project's own checks, on sign-off's parasitics: at the slow corner clk_core's sinks arrive from 297.5 to 411.0 ps (mean 339.3 ps, skew 113.6 ps, latest with the macros 424.1 ps), clk_usb 279.6 to 308.7 ps, clk_emu_rx 106.2 to 119.8 ps, clk_emu_tx 314.5 to 321.0 ps (latest with its FIFO macro 377.5 ps), clk_apb 307.8 to 311.0 ps; the insertion limit of 350 ps is missed by clk_core and clk_emu_tx, the skew limit of 80 ps by clk_core, and 22 macro clock pins lie more than 15 ps off their scheduled offset. The fast corner was not reported, since the script stopped at the slow corner's miss (the Makefile now runs both). SLVT 6.9% (4,536 of 65,923); hold buffers 6.47% of standard-cell area (595.7 of 9,213.2 µm²; clk_core 4.50%, clk_usb 1.27%); the keep-out is empty; all 16 scan chains flush; the four-state simulation passes.
