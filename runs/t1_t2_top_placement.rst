T1 and T2: top placement and the haze buffer pipeline
=====================================================

T1 placed the top (commit 3cbbb42) with the collectors as hardened macros, from views written from
the placed collector (C3). It missed timing by 347.6 ps with 91 failing endpoints, nearly all in
the haze buffer::

    u_haze_buffer/queue[3].u_haze_queue/count[0]$_SDFFE_PN0P_/D   953.82  1301.44  -347.63 (VIOLATED)
    u_haze_buffer/u_haze_ram/u_ram/wd_in[42] (fakeram_256x64)      920.00  1207.45  -287.45 (VIOLATED)
    u_collector3/scan_in[3] (collector)                            894.52  1119.83  -225.31 (VIOLATED)

Each collector's haze queue sits below its collector, spread over about 800 um, while the haze SRAM
is in the strip at the east end. The tag match read all four queue heads, compared them and popped
every queue in one cycle, and the SRAM write data was selected from the same heads. The wires
alone took several hundred picoseconds. The fix, in the RTL (commit 7e9fb52), ends each queue in a
head register, makes the match from a registered copy of the heads, and registers the pops, the
drop counts and the SRAM write. A bin's header now reaches the stream two cycles later, and the
ports behave as before.

The scan inputs of collectors 2 and 3 failed too: their pins stand beside the keep-out, up to
600 um from those chains. Scan data is only captured with ``scan_en`` high, so the functional
budget of the scan ports was cut from 500 to 200 ps; the shift mode keeps 2 ns.

.. list-table:: Table 1: Top at placement, functional mode, SS
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - WNS
     - −347.6 ps
     - +100.4 ps
   * - TNS
     - −15,012.8 ps
     - 0
   * - Endpoints below 0 ps
     - 91
     - 0
   * - Worst hold (ideal clocks)
     - +6.0 ps
     - +5.4 ps
   * - Placed cells
     - 21,607
     - 21,109

In T2 the worst path is the haze SRAM's write data register (+100.4 ps), then ``dma_ready`` to
the stream output (+106.6 ps); shift mode has +105.4 ps. Global routing of the 10 um channel above
the keep-out (M2 to M7) used 54.2% of the tracks on average over 5,076 tiles, with a worst tile at
94.3% and none over capacity. All 184 collector M6 supply straps have an M8 strap on them with a
via stack. One slew limit is missed by 0.98 ps at ``u_defect_fusion/position_line[5]``.

The collector views in both runs come from the collector before its clock tree, so their clock
pin shows about 2.35 ns of insertion delay; timing through the collector boundary is provisional
until views from the routed collector are used.
