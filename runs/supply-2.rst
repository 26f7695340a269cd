supply-2: M7 supply pins over the macros, routed
=================================================

Run supply-1 judged M7 supply pins over the macros only, with trunk stages of up to 92 µm, at the tree stage and global route. This run routed them. It applied ``runs/supply-1.patch`` (``flow/pdn.tcl``, ``flow/settings.tcl``, ``flow/clock_top.tcl``) to 0ba3715 and ran ``make gds THREADS=4`` from an empty build folder, its detailed route held back until both builds of run release-4 had finished their ECO, so that no more than two detailed routes ran at once.

Global route ended with no overflow, setup +40.8 ps and hold +10.0 ps after repair (route-23: +40.3 and +10.0 ps), and its hold repair finished in the stage's 451 s, where supply-1's first tree had run 31 minutes without ending. The tree-stage estimate gave supply-1's variant figures again (latest core register 351.6 ps, spread 62.2 ps at the slow corner on global-route parasitics).

On sign-off's extraction of the detailed route, before the ECO, the core tree came out better than route-23's and release-4's at the same point:

.. list-table:: clk_core before the ECO, sign-off's parasitics, scripts/clock_report.tcl
   :header-rows: 1

   * - Run
     - Slow: earliest, mean, latest, skew (ps)
     - Fast: earliest, mean, latest, skew (ps)
     - Trunk, slow (ps)
     - Schedule misses, slow / fast
   * - route-23
     - 281.6, 301.6, 345.6, 64.1
     - n/a
     - 127.2
     - 4 / n/a
   * - supply-2
     - 270.7, 295.1, 337.7, 67.0
     - 195.3, 216.7, 243.2, 47.9
     - 126.9
     - 9 / 13

Sign-off's slack and electrical checks on that database failed as they do before every ECO: setup -6.8 ps, hold -16.7 ps, and six electrical items. The ECO's schedule step found the staging macros of bank pairs 3, 6 and 7 up to 29.6 ps late.

The ECO's first round stopped its detailed route once on a pin without an access point (DRT-1231, one pin) and went on to its retry, with the nets beside that pin unwired; when this record was written the retry's route stood at 5,834 markers at 30% of its first pass. The run was ended there with the session, so the ECO's result, sign-off on the routed block and the views are not known.

Not checked
-----------

The views, the drop-in top on a routed abstract and sign-off's IR check on the routed block were not run on this database, so the drop, the join to a top's M8 grid and the abstract's cover are judged only as in run supply-1. The database is not released.
