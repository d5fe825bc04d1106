E8: the late change's top on T13's database
===========================================

E8 runs the late change's top (``make eco-top``) again on the closed top of run T13, with the
rounds of T13's flow, and signs it off. The collector ECO is E4's, unchanged, and its views are
the ones that E4 wrote; only the top's ECO stage, its final database and its views are new.

Round
-----

The first round reads T13's converged database (``build/blustery_det/6_eco.odb``) with the
ECO'd collector's views. Its input missed one target, a sample pin at 24.19 ps of hold, and
column root 0 lagged its collector by 13.1 ps. The round stepped that root to 0.1 ps, put 53
delay cells in (48 endpoints under 10 ps, 5 sample pins under 28 ps) and routed 892 nets again.
The second round's input met every target, and the loop ended:

.. code-block:: text

   6_eco round 1 input, fast corner: setup 234.13 ps, hold 6.45 ps
   6_eco round 1 input: 272 sample pins, hold 24.19 to 73.77 ps, setup 88.41 to 237.82 ps, 1 below 25 ps of hold
   6_eco round 1 input misses: 1 sample pins below 25.0 ps of hold
   6_eco round 1: 48 hold endpoints below 10.0 ps
   6_eco round 1: 5 sample pins below 28.0 ps
   6_eco: 53 delay cells inserted
   6_eco: 54 cells added or changed, 892 nets to route again
   6_eco round 2: worst lag 6.7 ps
   6_eco round 2 input, slow corner: setup 14.62 ps, hold 10.30 ps
   6_eco round 2 input, fast corner: setup 231.89 ps, hold 7.99 ps
   6_eco round 2 input: 272 sample pins, hold 28.43 to 73.50 ps, setup 86.02 to 227.52 ps, 0 below 25 ps of hold
   6_eco round 2: the input meets every target, so the loop ends here

The detailed route took 27.8 minutes on 12 threads (peak 23.6 GB) and left no violation; the
round took 40 minutes with its extractions. E5 had needed three rounds and the sample stage, of
which three routed. The final database has 25,020 cells without taps and fill, 15.7% of them SLVT.

The first attempt at this round was killed by the kernel for want of memory after its route, at
26.4 GB, while T13's sign-off and the top's scan shift simulation and floorplan checks ran beside
it. It was run again with only the sign-off beside it and gave the same edits. Since then the top's
sign-offs take the routing lock shared (Makefile), so that no detailed route runs beside one.

Sign-off
--------

``signoff run signoff/blustery_det_eco.toml --record -j 10``, from the patched copy that
``make eco-source`` writes (``build/eco/src``, with ``runs/signoff.csv`` copied in and back),
took 1 h 3 min on E8's final database and signs it off:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 276 s
   PASS  ir           2 of 2 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 2904 s
   PASS  electrical   13 of 13 items passed, 3075 s
   PASS  slack        36 of 36 items passed, 3076 s
   PASS  clocks       16 of 16 items passed, 3492 s
   PASS  routing      6 of 6 items passed, 3781 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS blustery_det_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``frozen`` holds the logic, ports, pins, pin order and outline to T13's final database (0 changes
each), and the goal on cells added reads 54 of at most 1,000. ``lock`` is not applicable in the
patched copy, as in E4 to E6.

.. list-table:: Table 1: The late change's top, E6 and E8
   :header-rows: 1

   * - Figure
     - E6 (on T12's top)
     - E8 (on T13's top)
   * - Detailed routes
     - 3 (two rounds and the sample stage)
     - 1
   * - Cells added to the closed top
     - 95
     - 54
   * - Setup, worst corner and mode (sign-off)
     - +17.24 ps at SS
     - +13.83 ps at SS
   * - Hold, worst corner and mode (sign-off)
     - +10.02 ps at FF
     - +7.99 ps at FF
   * - Register clock pin slew at TT (limit 60 ps)
     - 40.74 ps
     - 39.37 ps
   * - Port register skew, ``clk``, worst corner (limit 50 ps)
     - 31.1 ps
     - 29.8 ps
   * - Static IR drop
     - VDD 1.19%, VSS 0.97%
     - VDD 1.19% (8.35 mV), VSS 0.97% (6.82 mV)
   * - Power
     - 177.91 mW
     - 177.92 mW

Flat timing and scan shift
--------------------------

``scripts/flat_timing`` on the sign-off runs' netlists and parasitics (the collector ECO's
sign-off run on E4's database, kept from run E7, and the top's E8 run) passes in all four
sessions:

.. code-block:: text

   flat_timing: func SS setup WNS 8.53 ps, hold WNS 10.29 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 227.15 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.29 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.22 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed

E5 read +6.98 ps and +2.87 ps. ``scripts/top_scan_shift`` on E8's final database, with the ECO'd
collector's chain lengths traced from its database, flushes all 28 chains (29 of 29, 19 minutes,
3.7 GB), and its failing run rejects the broken chains. The hand-off views of the late change's
top (``make handoff-views-eco``) were written again from E8's final database, and its keep-out
view reads back as written.

What was not run
----------------

The release bars (run R1) judged E5's database and were not run on E8's. The collector ECO was
not built again: its database, views, sign-off run and scan checks are E4's and E6's.
