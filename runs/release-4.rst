release-4: release 1.3 built twice from empty build folders
=============================================================

Release 1.3 had to name a database that ``make signoff`` at its commit builds from an empty build folder. Two clones of 5bd0498 (a1 and a2), each with an empty build folder, ran ``make gds THREADS=6`` at once on this machine. 5bd0498 holds every stage input of the release commit; the commits after it change the views, the records, the documents and scripts that no stage reads. Each clone then built the views (``make views RUN=release-4``). The views of a1 were committed as the release's views (55c1a7d), a1 was moved to that commit, and ``make signoff THREADS=6`` ran there with every stage and the views up to date by content. In a2, moved to the same commit, ``signoff run signoff/uasp.toml --release`` judged a2's own database and views against the committed ones. A2's first ``make views`` stopped when sign-off's extraction, started in the same second as a1's, failed on its own layout export (FileNotFoundError for layout/export.log); run again alone, it passed, and a2's views came out byte for byte equal to a1's.

What changed against route-23
-----------------------------

- Shift-mode hold repair at the tree stage reads the clock gates' Liberty with sign-off's edit (run views-4), so it sees the registers behind the scheduler's gates. The stage came out with 68,365 cells against route-23's 68,444, and everything after it differs from route-23.
- The ECO runs in rounds on sign-off's extraction until every setup and hold slack holds 3 ps, and sizes x1 drivers over 150 ps of slew on setup paths within 50 ps (run rebuild-1).
- The stage hash includes the thread count and every stage writes a fingerprint.

The two builds
--------------

Every stage of a1 equals a2's, from synthesis to the GDS (runs/release-4-compare.txt, written by ``make compare-builds``), and both GDS files read e0351ae6a5c6fe85bdb3fe962fbb69b24ceabb8bf7de251c18f64194f17695c4. Stage times of a1 on 6 threads, with a2 running beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis, floorplan, grid
     - 104, 15, 54
   * - placement
     - 291
   * - tree, repair and shift hold
     - 545, 240
   * - global route
     - 457
   * - detailed route
     - 1,795
   * - ECO, two rounds with sign-off's extraction after each
     - 2,715
   * - final database and GDS
     - 33, 18

The ECO
-------

Before the ECO, sign-off's extraction of the detailed route gave setup -26.0 ps (one endpoint, ``g_entry[5].u_entry.sequence_number[3]`` to ``u_pool.head_first[0]``), hold -16.8 ps, and one pin over the slew limit (``_59310_/B1`` at 329.9 ps), against route-23's +4.7 and -15.5 ps. Round 1 sized four x1 drivers, took nine delay buffers out ahead of late macro taps, put a buffer beside the slew pin, added 2,110 hold buffers on 1,006 endpoints, and routed 3,805 nets again with no marker. Sign-off then found hold short by 3.4 ps at the fast corner on two endpoints (bank pair 1's ``write`` register to the ``u_high`` macro's ``we_in``), the same kind of miss as on the other machine's build of release 1.2. Round 2 added 161 hold buffers on 146 endpoints, and its result held the margin: setup +26.3 ps, hold +5.1 ps.

Sign-off and the project's checks
---------------------------------

``make signoff THREADS=6`` at 55c1a7d in a1 found every stage and the views up to date and ended with status 1 (its own checks). Sign-off gave SIGNOFF PASS with 30 checks, ``rebuilt`` among them (17 of 17). ``signoff run signoff/uasp.toml --release`` at 55c1a7d in a2 gave SIGNOFF PASS with 30 checks (its longest check, ``rtl``, 1,433 s).

.. list-table::
   :header-rows: 1

   * - Item
     - route-23 (release 1.2)
     - release-4
   * - Setup / hold, sign-off (ps)
     - +25.1 / +6.9
     - +26.3 / +5.1
   * - Standard cells, area
     - 63,108, 8,996.2 µm²
     - 64,053, 9,063.4 µm²
   * - Hold buffers
     - 3.49%
     - 3.35%
   * - clk_core slow: earliest, mean, latest, skew (ps)
     - 284.0, 303.6, 345.7, 61.6
     - 279.9, 299.7, 362.3, 82.4
   * - clk_core fast: latest, skew (ps)
     - 251.9, 45.5
     - 267.2, 63.6
   * - Trunk, slow (ps)
     - 127.3
     - 127.7
   * - Macro pins off schedule, slow / fast
     - 0 / 16
     - 4 / 21
   * - Clock-pin slew, typical (ps)
     - 55.8
     - 37.3
   * - IR drop, VSS / VDD
     - 0.91% / 0.70%
     - 0.92% / 0.69%
   * - Shift-mode views check, checks a corner
     - 1,347
     - 1,629

The project's own checks: the cell mix, the 16 scan chains, the four-state run (6,451 samples), the six proof files of ``make -j6 formal`` (tx_stray 314 s) and the views check in both modes at all three corners (worst 1.23 ps) passed. The clock report failed at the slow corner (clk_core at 362.3 ps and 82.4 ps of skew, four macro pins late) and at the fast one (21 macro pins), the schedule table failed on eight groups and corners (it now judges the credit loop's 1,013 registers, 340 of them outside 15 ps at the slow corner), and the drop-in top failed its supply join (PDN-0006).

The latest core registers are scheduler entry 0's, behind its clock gate. The tree stage is route-23's, byte for byte, so the 16.6 ps lost there comes after it: the shift hold repair now sees the gated registers and left 79 cells fewer, placement legalization moved cells, and the gated root of entry 0, a net at the minimum rule among the signals, took another path in this route, as it did in route-24 (run supply-1). Of the earlier gains, the clock-pin slew fell from 55.8 to 37.3 ps.


Not checked
-----------

- Only this machine built the release; the ECO rounds have not been seen closing a build on a host where the stages depart.
- The release's tree was not changed, so the misses above are those of the route-23 tree on a new route. The fixes tried for them (runs tree-exp-4 and supply-2) are not in this database.
- The views of a2 were compared with a1's and with the committed ones byte for byte, and by sign-off's ``rebuilt`` in both; no third build was made.

