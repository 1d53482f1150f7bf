Trial synthesis
===============

We synthesized the full RTL at the slow corner with LVT, RVT and SLVT cells,
registers kept by name and polarity, for both lane counts of the warp solver.

.. list-table::
   :header-rows: 1

   * - WARP_LANES
     - Standard cells
     - Flops
     - Clock gates
     - Inverters
     - Logic
     - Area with macros (um2)
     - SLVT
   * - 2
     - 75,731
     - 13,328
     - 94
     - 11,122
     - 51,100
     - 25,747
     - 5.4%
   * - 3
     - 76,752
     - 13,364
     - 94
     - 11,121
     - 52,054
     - 25,897
     - 5.4%

Both counts are far above the plan's 50,000 placed instances, and the flops
(13,300) above its 8,200. The plan counted the left, corner and warp context
flops and the port registers; the pipeline registers of the merge, rank and
warp solve were not in it. The largest parts, from the unit synthesis of each
path, are the warp solver's two gain channels (about 11,000 cells each), the
136 pairwise 56-bit key compares of the candidate merge, the bank duplicate
compares, and the 6,100 context flops. The two gain channels run in parallel
because one shared channel would add a cycle to the warp path and the
interval.

We chose 2 lanes, the count nearest the plan. With 2 lanes an 8x8 block (at
most five fit samples) keeps the interval of 16; a 16x16 block with eight
samples needs one more cycle for the sums, and the bench measured 16.85
cycles for those. One lane was excluded by the plan.

Synthesis estimated the clock met with 7 ps to spare, with the latest path in
the warp extension.
