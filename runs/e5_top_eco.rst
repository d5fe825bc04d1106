E5: the top with the ECO'd collector
====================================

E5 re-times the closed top with the views of E4's collector in all four placements
(``make eco-top``, rules in ``eco/top.mk``). The top's netlist, placement and routing are the
closed ones: the rounds start from the routed database at the end of the top's own ECO rounds
(T11's ``build/blustery_det/6_eco.odb``), run the same ``flow/blustery_det/eco.tcl`` with the ECO
views, and end with the sample inputs' delay cells of ``flow/blustery_det/sample_hold.tcl``, as
the top's own flow does since T12. The collector views are E4's, each corner written in a session
of its own from E4's extraction.

A first attempt, on E2's views and from the top's final database, was stopped by the kernel's
OOM killer during the first round's detailed route, while two sign-off runs were running beside
it. E5 ran with at most one sign-off beside its routes.

Rounds
------

In the ECO views the collector's registers sit 271.4 ps at SS and 145.1 ps at FF behind its clock
pin, 5.5 and 2.9 ps later than in the frozen views (265.9 and 142.2 ps), after E4 routed the
collector again. One root of the top's tree fell 12.5 ps behind its
collector and took one balance stage, and 27 hold endpoints fell below 10 ps:

.. list-table:: Table 1: E5's rounds (``build/eco/blustery_det``)
   :header-rows: 1

   * - Round
     - Setup (SS)
     - Hold (FF)
     - Changes
     - Detailed route
   * - 1
     - +15.4 ps
     - +1.5 ps
     - worst root lag 12.5 ps (column 0), one stage added (``column_delay_0_6``); 27 delay cells
     - 36.9 min, peak 26.0 GB, 0 violations
   * - 2
     - +15.2 ps
     - +6.9 ps
     - worst root lag 6.7 ps; 2 delay cells
     - 44.1 min, peak 26.1 GB, 0 violations
   * - 3
     - +15.2 ps
     - +10.0 ps
     - worst root lag 6.6 ps; nothing to change, so the loop ended
     - none

Setup and hold in the table are read after each round reads its constraints on the extracted
wires (the ``balanced`` lines of its log). The round's first lines are read before, and show
−11.1 ps of hold at FF in round 1 (T12 record, section Fix).

Sample inputs
-------------

The sample stage found 65 collector sample pins under 25 ps of hold with the ECO views (the
closed top had 88 with the frozen views), and gave each one HB4xp67. The ECO views leave less
setup on the sample pins (88.3 ps at SS on the worst, against 157.6 ps with the frozen views), and
every pin keeps more than 20 ps after its cell:

.. code-block:: text

   6_samples edit: 272 sample pins, hold 10.51 to 70.67 ps, setup 88.29 to 269.07 ps, 65 below 25 ps of hold
   6_samples: 65 delay cells inserted
   6_samples: detailed route violations: 0
   6_samples check: 272 sample pins, hold 25.56 to 70.63 ps, setup 88.34 to 234.75 ps, 0 below 25 ps of hold
   6_samples check: every sample pin has 25.0 ps of hold and 20.0 ps of setup

The detailed route took 45.5 minutes (peak 24.3 GB) and left no violation. On its check
extraction the ECO top has +15.3 ps of setup at SS and +10.0 ps of hold at FF.

Flat timing
-----------

``scripts/flat_timing`` on the ECO's two sign-off runs (``collector_eco`` from E4 and
``blustery_det_eco`` from E5), written to ``build/checks_own/flat_timing_eco``, passes in all
four sessions. It ran on the first and again on the passing sign-off run's netlist and
parasitics of the same database, with the same figures:

.. code-block:: text

   flat_timing: func SS setup WNS 6.98 ps, hold WNS 10.36 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 227.76 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.36 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.21 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed

.. list-table:: Table 2: Boundary groups in flat timing, closed design (T12) and ECO (E5), ``func`` (ps)
   :header-rows: 1

   * - Group
     - T12 setup (SS)
     - T12 hold (FF)
     - E5 setup (SS)
     - E5 hold (FF)
   * - Samples
     - +77.18
     - +11.47
     - +55.13
     - +13.76
   * - Flags
     - +707.02
     - +5.51
     - +702.65
     - +7.17
   * - Bins
     - +457.55
     - +80.07
     - +461.37
     - +77.21
   * - Configuration
     - +485.73
     - +20.42
     - +485.19
     - +22.28
   * - Haze
     - +708.30
     - +5.85
     - +704.86
     - +6.47

The worst setup path at SS is ``dma_ready`` into ``u_stream_merge/skid_data[31]`` at +6.98 ps,
against +14.92 ps in the top's own sign-off. Its input budget counts from the mean clock arrival
of all registers, and the ECO's collector registers sit later than the top's: the levels' mean
arrivals are 6.25 ps apart at SS and 5.44 ps at FF (T12: 1.88 and 2.62 ps), within the 20 ps
that the check allows. The worst hold path at FF, +2.87 ps, lies inside a collector.

Sign-off
--------

``signoff run signoff/blustery_det_eco.toml --record -j 10``, run in the patched copy, first
failed on one item and passed every other class:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 74 s
           fail bench/runs: 13 runs (at most 12)
   PASS  frozen       5 of 5 items passed, 354 s
   PASS  slack        36 of 36 items passed, 1894 s
   SIGNOFF FAIL blustery_det_eco (not signed off): 28 passed; failed: design; not applicable: lock, antenna, rebuilt, faults, record

The ECO's design file added the late change's reset case (``tail_resets``) to the twelve runs of
the frozen top bench, and sign-off takes at most twelve. The rule in ``eco/top.mk`` now puts the
case in place of the reset sweep's second register-clock phase (``+test=reset_sweep
+reg_phase=3.9``) and checks that twelve runs remain. That phase still runs on the patched RTL
in ``make eco-bench``, which signs off the frozen design file's benches there. The physical
figures of the failed run stand for the database, which did not change:

.. list-table:: Table 3: The top's sign-off, closed (T12) and with the ECO'd collector (E5)
   :header-rows: 1

   * - Figure
     - T12
     - E5
   * - Setup, worst corner and mode
     - +14.92 ps at SS
     - +17.24 ps at SS
   * - Hold, worst corner and mode
     - +9.35 ps at FF
     - +10.02 ps at FF
   * - ``[frozen]`` against the closed top (logic, ports, pins, pin order, outline)
     - ―
     - 5 of 5 passed
   * - Power
     - 175.28 mW
     - 177.91 mW
   * - Cell area, wire length
     - 3,892.1 um2, 382,070 um
     - 3,892.9 um2, 382,080 um

Run again with the twelve runs, the sign-off passes (1 h 8 min on 10 cores):

.. code-block:: text

   PASS  design       14 of 14 items passed, 63 s
   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed, 3359 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS blustery_det_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

It gives +17.24 ps of setup at SS (``dma_ready`` into ``u_stream_merge/skid_data[31]``),
+10.02 ps of hold at FF, clock pin slew 40.74 ps at TT, port skew 31.1 ps, IR drop VDD 1.19%
and VSS 0.97%, and 177.91 mW. The ``[frozen]`` table finds no change in logic, ports, pins, pin
order or outline against the closed top, and the goals hold: 95 cells added (at most 1,000) and
the same die area. ``lock`` is not applicable, because the patched copy has no locked limits
beside it; its limits files are unchanged copies. The figures were written to
``runs/signoff.csv``.

Surviving mutant
----------------

Both runs of the mutation check keep one survivor that the closed top's run does not have:

.. code-block:: text

   note: survivor 6 (all): rtl/lane.sv:231: u_collector3.g_lane[2].u_lane.above_tail stuck at 1 in 'counted_s2 && above_tail', in the logic of u_collector3.g_lane[2].u_lane.tail_crossing_s3

With the mutant, the first counted sample at or below the tail threshold after a crossing is
also excluded from the accumulators, since the window closes on that sample one cycle later.
Only the top's ``tail_resets`` case sets the tail field, and it keeps segment 14 (collector 3,
lane 2) out of RUN (``0xB`` in collector 3) while that segment's map read waits behind its Init.
After its core reset the case runs with the field at 0. No top case therefore gives segment 14
a tail, and the mutant changes no output that the top bench sees. This is a test gap, not an
equivalent mutant. The missing test is a tail defect on segment 14 with its field set. It has
not been written, so the survivor is a listed miss of the late change. Run E6 adds it, and the
mutant is caught there.

Floorplan and scan checks
-------------------------

The top floorplan check on E5's final database, with E4's collector database beside it, passes
(``check_top_floorplan final: 73 passed, 0 failed``). It was run as a session of its own, since
``scripts/check_top_floorplan`` also reads the placed stages, which the ECO top does not have.

The scan shift through every chain (``scripts/top_scan_shift`` on E5's and E4's final databases)
fails, and so does the collector's own (``scripts/scan_shift`` on E4's final database):

.. code-block:: text

   FAIL flop count: 7768 flops in the netlist, 7440 on the chains
   FAIL chain 0: 57 of 64 bits wrong, first after shift 1240 (x)
   PASS chain 5: 1240 flops, 64 bits out as shifted in
   scan_shift: 1 passed, 6 failed

Both scripts take the chain lengths from the closed collector's stitching log (1,240 flops on
each of six chains). The collector ECO adds 328 scan flops to each collector, and its splice
puts them on chains 0 to 4, so those chains are longer than the log says, and the pattern is read
out before it has come through. Traced on E4's netlist from each ``scan_out`` back to its
``scan_in``, the chains hold 1,289, 1,291, 1,318, 1,323, 1,307 and 1,240 flops, 7,768 in all,
which is every flop of the netlist. A copy of ``scripts/scan_shift`` given those lengths (a probe,
not committed) passes on E4's netlist:

.. code-block:: text

   PASS flop count: 7768 flops in the netlist, all on the chains
   PASS chain 3: 1323 flops, 64 bits out      inverted
   scan_shift: 7 passed, 0 failed

The same probe of ``scripts/top_scan_shift`` on E5's and E4's final databases passes all 28
chains of the top (``top_scan_shift: 29 passed, 0 failed``, 845 s of simulation).

The chains are whole, but the late change lengthens five of them by 49 to 83 flops, which the
tester's patterns must follow, and the project's scan shift checks cannot yet judge the ECO,
because they read the closed collector's log. Both are misses of the late change: the ECO
should write its chain lengths, and the checks should read them. Run E6 does both, and the
checks pass.

``make signoff`` reaches E5 through ``eco-top-signoff``, which signs the ECO'd collector off
again first; that chain has not run in one piece.
