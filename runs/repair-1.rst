repair-1: timing repair effort before the clock tree
====================================================

A CI run of the RTL at 76f924f with uncommitted changes to the stream scheduler stopped making progress in ``repair_timing -setup -repair_tns 100 -max_iterations 2000``. It had 3,184 violating endpoints at -421 ps and was ended after 24 minutes in repair. The database after global placement, stitching and ``repair_design`` was saved, and repair was run on it four ways.

.. list-table::
   :header-rows: 1

   * - Options of repair_timing -setup
     - Run time (s)
     - WNS (ps)
     - TNS (ps)
   * - -repair_tns 0 -max_passes 10
     - 300
     - -272.0
     - -184,098
   * - -repair_tns 100 -skip_last_gasp -max_passes 5
     - 497
     - -186.8
     - -39,783
   * - -repair_tns 20 -skip_last_gasp -max_passes 3
     - 218
     - -255.8
     - -73,845
   * - -repair_tns 0 -skip_last_gasp -max_passes 10
     - 23
     - -244.3
     - -290,229

The last sizing sweep took most of the first run's time. The placement stage now uses the last row, which repairs the worst path in seconds and keeps the CI flow near 15 minutes. Endpoint-wide repair belongs after the clock tree, where the slack is real. With the stock effort of the second row the stage would grow by about 8 minutes, which CI cannot afford.

The start of -421 ps comes from the scheduler changes in the working tree, since the committed RTL of ci-1 reached -43 ps, so these figures judge the repair options and not the design.
