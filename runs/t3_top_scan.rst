T3: top scan chains and the last floorplan fixes
================================================

T3 (commit be77c47) adds the top's scan stage and fixes three misses that the new top floorplan
check found on T2's database.

The top's own logic has 4,805 flops on ``clk``. The plan gave it two chains of at most 2,000
flops, and the first stitching made them 2,402 and 2,403 long::

    FAIL top chain 24 on clk holds 2402 flops, at most 2000
    FAIL top chain 25 on clk holds 2403 flops, at most 2000

The top now has three ``clk`` chains, and the ``clk_reg`` chain moved to bit 27, so the die has 28
scan inputs and outputs (review finding R24). Left to the repair step, the scan enable's 4,900
loads became a string of about 150 buffers and 5.7 ns, which gave a shift WNS of −4.6 ns in a
first run. The scan stage now builds a two-level enable tree along the chains.

The check also found a 20 um column beside the haze SRAM that held only taps, so a plain channel
over the 12 um limit, and supply pin shapes on M1, M2, M6 and M8 where rails and straps end on the
die edge. The haze SRAM now stands flush with the east edge, and each supply pin is made again
from its M9 shapes alone. A slew miss of 0.98 ps at ``u_defect_fusion/position_line[5]`` came from
port buffers that global placement left in the keep-out and legalization moved up to 84 um after
repair; legalizing before repair removed it. The position input registers are now held in an 8 um
box at the west pins.

.. list-table:: Table 1: Top at placement, SS
   :header-rows: 1

   * - Figure
     - T2
     - T3
   * - Functional WNS, TNS
     - +100.4 ps, 0
     - +140.4 ps, 0
   * - Worst hold (ideal clocks)
     - +5.4 ps
     - +10.4 ps
   * - Placed cells, SLVT share
     - 21,109, 18.2%
     - 20,824, 18.4%
   * - Top chains (flops)
     - none
     - 1,601, 1,602, 1,602 on ``clk``; 93 on ``clk_reg``
   * - Floorplan check
     - 5 failed
     - 103 passed, 0 failed

The flow's own shift-mode report frees ``scan_en``, because OpenSTA passes no edge through a clock
gate whose test enable is held at 1. The enable is then timed as a ``clk`` input and falls under
the 1 ns bound between ``clk`` and ``clk_reg``, which gives −116.8 ps at the register port's
scan flops' SE pins. Sign-off holds ``scan_en`` at 1 in the shift mode, where that path does not
exist; every shift path from a chain has more than 7.3 ns of slack. The collector views that the
top reads still come from the collector before its clock tree.
