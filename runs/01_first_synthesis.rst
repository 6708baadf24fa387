First synthesis and the choice of FILTERS
=========================================

Run: ``scripts/trial_synth.sh 2``, ``3`` and ``4`` on commit 1d7b3f3 (RTL of
every unit, bench passing). The script maps the flat design to the slow
library with plain ABC, so the counts hold no buffers from timing repair,
no tie cells from the flow, no scan and no clock tree.

.. list-table::
   :header-rows: 1

   * - FILTERS
     - cells (six macros and the clock gates included)
     - standard-cell area (um2)
   * - 2
     - 28,134
     - 435,390
   * - 3
     - 34,142
     - 506,492
   * - 4
     - 39,780
     - 574,311

The filter bank is the part that moves: about 5,500 cells a filter, as
planned. Scan swaps add about 15 um2 a flop (roughly 3,600 flops), and the
placement step adds repair buffers and the shared tie cells, so the count as
placed comes out 10 to 20% above these figures. ``FILTERS = 2`` therefore
lands nearest the planned 31,000 cells as placed, and ``FILTERS = 3`` would
land near 39,000. The top's default is now 2, and the flow takes it from
there.

The estimate in the plan (33,000 at 2 and 38,000 at 3 after synthesis)
was a little high. The standard-cell area at ``FILTERS = 2`` is 435,000 um2
before scan, against the 580,000 um2 that the first outline assumed, so the
core will be smaller than the plan's 2,070 x 1,380 um.
