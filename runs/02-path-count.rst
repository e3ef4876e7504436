Run 02: synthesis at 12 paths
=============================

Synthesis of both levels with ``PATH_COUNT`` at 12 and at 16, the same flow and constraints
otherwise, to set the parameter nearest the size estimate of about 76,000 cells.

.. list-table::
   :header-rows: 1

   * - ``PATH_COUNT``
     - aoa_element
     - aoa_emulator (own)
     - Four elements and the top
   * - 16
     - 16,528
     - 16,924
     - 83,036
   * - 12
     - 16,168
     - 16,400
     - 81,072

Each path costs about 90 cells in each element's path cache and about 130 at the top (its pending
segment slot and state-table addressing). The rest does not scale with paths, and the three
CORDICs (one per element, two at the top) are about 5,300 cells each, so no allowed value reaches
76,000. We set 12 and leave the design 5,000 cells (7%) over the estimate.

With 12 paths the accumulation takes 408 of 614.4 core cycles per frame, and the workload measures
a commit latency of 635 ``lane_clk`` cycles (limit 768): with fewer paths the tracker arms
commits earlier in the frame, so a commit waits longer for the frame built with it.
