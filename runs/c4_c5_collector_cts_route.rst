C4 and C5: collector clock tree and first routing
=================================================

C4 built the collector's clock tree on the placed database of C3 (with the SRAM row moved to where
its pins meet the M4 tracks) and repaired setup and hold at the slow and fast corners. The four
map SRAMs' clock pins were taken off the tree before it was built and hung afterwards on the net
whose arrival leads their lane's registers by about 40 ps (R11)::

    Lane 0 SRAM hung on g_lane\[0\].u_lane/u_engine/u_engine_gate/delaynet_10_clk, 2.9 ps from the target lead
    Lane 1 SRAM hung on clknet_leaf_2_clk, 4.8 ps from the target lead
    Hold buffers on SRAM inputs: 0

.. list-table:: Table 1: Collector after the clock tree (C4), functional mode, placement parasitics
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - WNS before repair
     - +46.8 ps
     - +225.0 ps
   * - Worst hold before repair
     - −63.3 ps
     - −48.0 ps
   * - WNS after repair
     - +37.4 ps
     - +221.4 ps
   * - Worst hold after repair
     - +16.8 ps
     - +5.5 ps
   * - Insertion delay, mean and range
     - 348.7 ps, 333.5 to 373.5 ps
     - 197.3 ps, 186.4 to 218.9 ps
   * - Skew at the 7,440 registers
     - 40.0 ps
     - 32.5 ps

Hold repair added 1,952 buffers and then 140 more after legalization, none of them on an SRAM
input, which is what clocking the SRAMs early was for. The block has 58,234 cells after the
stage.

C5 routed it. Global routing on M2 to M6 had no overflow (23.3% of the resources used, M2 at
42.6%). Detailed routing took 54 minutes on six threads and ended with four violations, all
between north sample pins and the M5 VSS straps, which run to the block edge::

    violation type: Short
        srcs: net:smp_valid[1] net:VSS
        bbox = (75.9360, 123.8930) - (75.9600, 124.0000) on Layer M5

The stage then stopped at fill, because only LVT fillers were listed::

    [ERROR DPL-0050] No fillers found for RVTN.

The fix (commit 7098a8f) places pins only on M5 tracks clear of the strap pairs and lists the
fillers of all three flavours. A routed collector with that fix was not reached in this run, so no
final database, GDS, extracted timing or sign-off run of the collector exists yet.
