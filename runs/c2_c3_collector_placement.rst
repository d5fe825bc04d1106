C2 and C3: collector synthesis and placement
============================================

C2 is the flow's synthesis of the collector at G = 16 (ORFS at the WC corner, LVT, RVT and SLVT
with ``DFFHQx4`` barred, an empty adder map, hierarchy kept). C3 takes it through floorplan, power
grid, taps, scan flop swap, global placement, six stitched chains and detailed placement, on
commit 0d29b74.

Synthesis gave 57,009 cells and 7,440 flops, 12,439 um2 including the four SRAMs (5,618 um2), where
the plan had 24,000 cells in a 145 um wide outline. The floorplan derives the width from 53%
utilization at the fixed 124 um height, so the outline became 191.592 x 124 um and the channels
58.4 um wide. The plan and the die were corrected to these figures.

Hierarchy was kept because it placed better: at global placement the flat netlist had a worst
slack of −5 ps and the hierarchical one +56 ps, for 13% more cell area. Removing the synthesis
buffers ahead of global placement cut that stage from about 9.5 to under 4 minutes.

.. list-table:: Table 1: Collector at placement (C3)
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization at the floorplan, cells and SRAMs over the core
     - 52.98%
   * - Utilization after placement, with taps and buffers
     - 56%
   * - Placed cells
     - 55,320
   * - SLVT share
     - 23.9% after synthesis, 19.1% after placement (limit 28%)
   * - Channel density after placement
     - 55.0% west, 55.3% east (limit 65%)
   * - Scan
     - six chains of 1,240 flops, every flop on a chain
   * - Functional mode, SS
     - WNS +56.3 ps, TNS 0, worst hold +8.6 ps
   * - Shift mode, SS
     - WNS +3,364 ps, worst hold +8.6 ps

The worst functional path starts at ``cfg_req`` (550 ps budget) and fans out into the register
block. The report's first lines::

    func: WNS 56.3 ps, TNS 0.0 ps, worst hold slack 8.6 ps
    shift: WNS 3364.1 ps, TNS 0.0 ps, worst hold slack 8.6 ps

The floorplan check passed 20 of 20 items at the floorplan and 31 of 31 after placement, and
failed as it should on a copy with lane 1's SRAM mirrored. The early sign-off on the placed
database passed lock, placement (taps), exceptions, constrained and sdc. Not checked in this run:
clock tree, routing, hold with propagated clocks, and the fast corner.
