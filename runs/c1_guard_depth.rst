C1: guard depth from the first synthesis
========================================

The guard depth is the parameter that moves the collector's size most, and it is set after the
first synthesis to come nearest the planned 24,000 cells. The collector was mapped at each legal
end and at the planned value with a quick Yosys run (slang front end, RVT slow-corner libraries,
``abc -D 1000``, assertions ignored, SRAMs as black boxes) on the RTL of commit 5c7521c.

.. list-table:: Table 1: Collector size against the guard depth
   :header-rows: 1

   * - GUARD_DEPTH
     - Cells
     - Flops
   * - 16
     - 35,454
     - 7,375
   * - 32
     - 37,082
     - 8,707
   * - 48
     - 38,557
     - 10,035

Each step of 16 entries adds about 1,500 cells to the four guard lines, while the four update
engines alone hold about 22,000. No legal depth comes near 24,000 cells, so 16 was chosen and the
planned size was corrected instead (C2). Getting near the estimate would take a different engine,
not a parameter. The depths 32 and 48 were not taken through the flow's synthesis; the flow's
count at 16 is in C2.
