place-1: first placement of the full RTL
========================================

The RTL was taken from the working tree shortly before commit 595e36e, synthesized by ``make synth`` and carried through ``make place`` on 8 threads. Synthesis gave 72,819 cells, of which 66,214 are logic cells once the 6,603 buffers and 2 tie cells are set aside (12,649 LVT, 49,171 RVT and 10,975 SLVT, so SLVT is 15.1%). The floorplan derived an outline of 177.12 x 265.68 um from 10,034 um2 of standard cells after the scan swap and 13,704 um2 of macros, for a starting utilization of 52.9%.

The placement stage took 1,384 s, too long for a CI flow that also synthesizes and runs the early sign-off. The stage's own timer split it as follows::

    -- global placement at 688 s
    -- repair_design at 722 s
    -- repair at 1259 s
    -- detailed placement at 1329 s

Most of the global placement went into the timing-driven iterations, whose buffer pass reworked every net of the synthesized netlist, ABC's 6,603 buffers included::

    [INFO GPL-0101]    Iter: 279, overflow: 0.631, keep resizer changes at: 1, HPWL: 776170720
        final |     +0.6% |    8285 |    11838 |         0

The repair pass ran 4,900 moves on 2,976 violating endpoints and ended at -138 ps, in the slot pool of the stream scheduler::

    final |  80 |  3755 |  468 |  38 |  582 |  +0.3% | -138.224 | -216178.9 | -69059.3 | 1454 | u_stream_scheduler.u_pool.first_slot\[45\]$_SDFF_PN0_/D

Fix
---

Synthesis buffers are now removed and the ports buffered ahead of global placement, as the stock flow does for timing-driven placement. A trial of global placement alone on the same database took 384 s instead of 688 s. The repair effort was settled later, in repair-1.

.. list-table::
   :header-rows: 1

   * - Step
     - place-1
     - after the fix (ci-1)
   * - global placement
     - 688 s
     - 233 s
   * - whole placement stage
     - 1,384 s
     - 573 s

The check of macro orientation against the placed cells passed in this run. Hold, routing and the early sign-off were not run.
