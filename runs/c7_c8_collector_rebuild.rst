C7 and C8: the collector rebuilt after the assertion guard
===========================================================

The guard on the collector's assertions (commit dfc2477) changed ``rtl/collector.sv``, so the
collector was built again from synthesis. Synthesis gave the same 57,005 cells, and the netlist
differs from C2's only in the names of two nets. C7 took it to GDS with the flow of C6. C8 is C7
with a slew repair added to the ECO stage (commit named in the table of runs).

C7
--

Placement, the clock tree and routing behaved as in C6. Detailed routing ended with no violation,
and the hold ECO moved two launching flops from LVT to RVT::

    6_eco extracted fast: WNS 197.6 ps, TNS 0.0 ps, worst hold slack 1.7 ps
    6_eco: 2 registers moved to a slower flavour
    6_eco fast: WNS 197.6 ps, TNS 0.0 ps, worst hold slack 2.7 ps

``signoff run signoff/collector.toml --record`` ended in SIGNOFF FAIL with 27 checks passed. Only
``electrical`` failed, on eight pins over the 320 ps slew limit at SS::

    fail slew/func/SS: 8 pins over; worst place3362/A 0.351 ns (at most 0.32),
      g_lane[2].u_lane/u_engine/_10495_/A 0.3485 ns (at most 0.32)

C6 had no such pin. The nets are inside the lanes and the register block, and their drivers are
RVT or LVT cells that the routed wires load more than global routing predicted.

C8
--

The ECO stage (``flow/collector/eco.tcl``) now also lists the pins over 300 ps on the extracted
wires, and moves each one's driver to the SLVT flavour of its cell, unless that leaves the
driver's output under the 2 ps hold margin. A flavour swap keeps the layout, so nothing is
routed again. Five drivers moved::

    6_eco: u_registers/_1660_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL for u_registers/_1660_/Y
    6_eco: 5 drivers moved to SLVT for slew

The collector's Liberty views, its abstract and the mean register arrival came out the same as
C7's (265.9 ps at SS, 142.2 ps at FF after the clock pin), so the top kept them.

.. list-table:: Table 1: Collector sign-off, C6 against C8
   :header-rows: 1

   * - Figure
     - C6
     - C8
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup slack (worst corner)
     - +25.0 ps
     - +22.7 ps
   * - Hold slack (FF)
     - +2.7 ps
     - +2.7 ps
   * - Clock skew, port skew
     - ―
     - 39.7 ps, 21.5 ps
   * - Cells placed, utilization
     - 58,576, 57.5%
     - 58,580, 57.5%
   * - Power (workload), IR drop
     - 37.46 mW, 0.69%
     - 37.42 mW, 0.61%
   * - Coverage (lines, branches), mutants
     - ―
     - 100%, 99.6%, 96.7%

The picture ``images/collector_final.png`` is drawn from C8. Not checked here: whether the flavour
swaps hold in shift mode beyond what sign-off's shift-mode timing shows, which passed.

Sign-off again after the assertion change
-----------------------------------------

The collector's reset gating for its assertions changed after run T8's gate-level sign-off (R29 in
the design review): the assertions are armed only after four low edges of ``reset_n`` in a row.
The change is in ``rtl/collector.sv``, outside what synthesis keeps, so the collector was
synthesized again and its netlist came out byte for byte the same as C8's. The floorplan and every
later stage follow the netlist's content, so none of them ran again, and C8's database and views
stand.

Because the top's ``levels`` check wants the collector's sign-off on the RTL that the top reads,
``signoff run signoff/collector.toml --record`` ran again on C8's database with the new RTL, at
a5d40b3 with a clean work tree for the collector's files:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 1104 s
   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals C8's (setup +22.7 ps, hold +2.7 ps, 37.42 mW), so ``runs/signoff.csv`` did not
change.
