Metric width and cell count
===========================

The plan sets ``METRIC_WIDTH`` after the first synthesis of the full RTL, within 12 to 16 bits, to bring the cell count nearest 31,000. Synthesis (``make synth``, 4 threads, slow corner, registers kept) was run at 12 and 16 bits on the RTL of commit dd25a04 with ``iboc_chip``'s width edited in a build copy, and at 14 bits by the flow's own run on the same units.

.. list-table::
   :header-rows: 1

   * - METRIC_WIDTH
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Area (um2)
   * - 12
     - 35,390
     - 34,202
     - 3,341
     - 464,943
   * - 14
     - 35,644
     - 34,265
     - 3,335
     - 468,223
   * - 16
     - 35,607
     - 34,233
     - 3,341
     - 466,941

The width moves the count by less than 1%. The metric path is only the saturation of the soft bits, the branch sum and the 16-bit soft-bit buffer words, while the multipliers of the weighting (33 x 16 bits) and of the estimator do not depend on it. The count is 14% above the plan at every width, so the width was set to 12, the nearest, and the planned size in the specification was corrected to 35,400 cells at synthesis. Nothing was added or removed to reach a size. The test cases were generated again at 12 bits, which changed only the erasure case's expected soft bits.
