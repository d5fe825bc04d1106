C6: collector to GDS and sign-off
=================================

C6 took the collector from the placed database of C3, with the pin and filler fixes of C5, through
the clock tree, routing, a hold ECO and GDS, and ran the full sign-off on the result (commit
571b084). It is the first run of either level that reached SIGNOFF PASS.

Clock tree and routing
----------------------

The clock tree stage is the one of C4. The four map SRAMs were hung between 1.4 and 5.5 ps from
their 40 ps target lead, and hold repair put no buffer on an SRAM input (R11)::

    Timing repair added 2203 cells
    Hold buffers on SRAM inputs: 0
    5_cts slow: WNS 23.2 ps, TNS 0.0 ps, worst hold slack 14.0 ps
    5_cts fast: WNS 206.0 ps, TNS 0.0 ps, worst hold slack 5.5 ps

Global routing on M2 to M6 had no overflow (M2 42.4% used), and detailed routing on eight threads
ended clean after 35 minutes::

    Global route overflow: 0 (0 horizontal, 0 vertical)
    6_route after repair fast: WNS 199.2 ps, TNS 0.0 ps, worst hold slack 8.0 ps
    Detailed route violations: 0

Hold ECO
--------

The first sign-off run on this database (before the ECO) failed only in slack, by 0.4 ps of hold
at the fast corner on two scan links::

    fail hold/func/FF: -0.000394 ns (at least 0), g_lane[0].u_lane/residual_s2[13]$_DFF_P_/QN to
      g_lane[0].u_lane/u_accumulator/line_sample[1][9]$_DFF_P_/SI; 2 of 15445 endpoints miss

The flow's own figure after routing was +8.0 ps, on global-route parasitics. With the extracted
wires read for each corner (``flow/collector/eco.tcl``) the flow gives sign-off's −0.4 ps. The ECO
moves the launching flop of every hold endpoint under 2 ps from LVT to RVT, which changes only the
implant, so the wires stay as routed. Five flops moved, and hold went to +2.7 ps.

A first version inserted delay cells and routed them again. It ran ``extract_parasitics`` in the
session that wrote the database, which drops the router's patch shapes: sign-off then found 9 M2
shapes missing from the GDS and about 20,000 routing markers, and the incremental router reported
750,000 markers before it was stopped. The extraction now runs in a session of its own
(``flow/common/extract.tcl``).

Sign-off
--------

``signoff run signoff/collector.toml --record`` on the ECO database gave::

    SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Table 1: Collector sign-off figures (C6)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of SS and FF, both modes
     - +25.0 ps
   * - Hold slack, worst of SS and FF, both modes
     - +2.7 ps
   * - Clock latency and skew (SS)
     - 309 ps, 58 ps
   * - Cells placed (no fill or taps)
     - 58,576
   * - Utilization (cells, taps and SRAMs over the core)
     - 57.5%
   * - Wire length, routing violations, DRC
     - 335,127 um, 0, 0
   * - Power in the workload (SRAMs 3 mW each)
     - 37.46 mW
   * - Static IR drop, worst rail
     - 0.69% (4.8 mV), against the collector's 1.0% share

The power and the drop rest on the SRAMs' stated 3 mW each and on a workload simulated without
cell delays, so glitch power is left out. The SRAM paths are timed with their typical-only views
derated by 10%, so those figures are estimates.
