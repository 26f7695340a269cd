freeze: RTL freeze at 0758ba5
=============================

The RTL is frozen at commit 0758ba5: every file that design.json lists under ``files``, and the macro models in ``rtl/macros``. From here an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

At the freeze the testbench passed all twelve runs, the mutant check caught 26 of 30 and 19 of 20 mutants, and coverage reached 97.5% of lines and 96.5% of branches (``signoff run --only lock,design,bench,mutants,coverage`` at 481c85e, whose RTL is that of 0758ba5).

The frozen netlist (run place-2) has 55,579 cells, 50,041 of them logic cells, and 8,064 µm² of standard cells after the scan swap beside 13,704 µm² of macros. At 53% starting utilization the floorplan gives:

.. list-table::
   :header-rows: 1

   * - Die width
     - Die height
     - Die area
     - Core
     - Starting utilization
   * - 169.56 µm
     - 254.34 µm
     - 43,126 µm²
     - 167.40 x 252.18 µm
     - 53.1%

This outline can join the specification's limits as the goal on ``die_area_um2``.
