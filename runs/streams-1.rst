streams-1: cell count against STREAMS
=====================================

Synthesis (``make synth``, slow corner, scan-capable flops, the stock ORFS synthesis with the settings of ``flow/config.mk``) ran on the RTL of commit 609eaaf with the default of ``STREAMS`` in ``rtl/uasp.sv`` set to each value below, one run each. Logic cells are every standard cell that synthesis reports, less buffers and tie cells (the 24 macros aside).

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - Cells
     - Buffers
     - Logic cells
     - Area (µm²)
   * - 32
     - 72,049
     - 7,118
     - 64,905
     - 22,694
   * - 24
     - 63,729
     - 6,352
     - 57,351
     - 21,713
   * - 20
     - 58,996
     - 5,863
     - 53,107
     - 21,146
   * - 18
     - 56,730
     - 5,612
     - 51,092
     - 20,868
   * - 17
     - 55,095
     - 5,430
     - 49,639
     - 20,698

Each stream costs 950 to 1,450 logic cells, nearly all of them in its scheduler entry, its share of the one-hot lookups and the slot pool's owner compare. The count nearest the planned 50,000 is at ``STREAMS`` = 17 (361 below), against 1,092 above at 18. 16 was not synthesized, since every step down removes cells and 17 already lies below 50,000. ``STREAMS`` is therefore set to 17. Tags 1 to 17 are valid, the staging buffer keeps its 32 slots, and the cap of 16 slots a stream is unchanged, so the pool still holds two full bursts.
