R9: the mended design built again from an empty build folder
=============================================================

R9 builds commit 1accf02 (the mended RTL of run R7, with the clock tree and ECO stages of run
R8 and the corrected balance trials of commit 7e857ff) from an empty build folder, by

.. code-block:: text

   make -k -j3 signoff SIGNOFF_RECORD=--record

in the main checkout, with ``build/`` linked to an empty folder under ``/var/cache``. The
machine that held R8's build folder had been replaced, so no stage of R8 is reused. The
checkout's only change against the commit during the run was to the run records, which no
stage reads. ``SIGNOFF_RECORD=--record`` runs the four sign-offs with ``--record`` (commit
1accf02), since ``record`` would otherwise compare the new layouts with the rows of release
1.0 and of R8; the record check is then not applicable, and the rows that the runs write are
the new record.

The make started at 14:19:40 on 2026-12-30. This record was written while it ran; what had not
ended when it was committed is said below.

The machine
-----------

The machine has 15 cores (Intel Xeon at 2.00 GHz) and 47 GB. Its detailed routes run 1.8 to 2.2
times as long as R2's at the same thread counts. The collector's took 69.0 min (R2: 37.7 min),
of which its first pass took 19.4 min, before CI (``.ci/run`` on a clone of 1accf02) started
beside it for its last 25 minutes. The late change's collector's took 80.1 min (R2: 36.9 min);
it left 20,367 violations after its first pass and 2,685 and 2,060 after its next two. At this rate the whole make takes about 11
hours, against R2's 6 h 25 min.

Timeline
--------

Times are from the start of the make, read from the dates of the files that each step wrote.

.. list-table:: Table 1: R9 by step
   :header-rows: 1

   * - Step
     - Done after
   * - Collector synthesis
     - 4 min
   * - Collector placement, clock tree
     - 13 min, 23 min
   * - Collector routing (detailed route 69.0 min on 8 threads, peak 21.5 GB)
     - 1 h 44 min
   * - Collector final database and GDS
     - 1 h 52 min
   * - Top synthesis (after the routed collector's views)
     - 1 h 58 min
   * - Top placement, clock tree
     - 2 h 16 min, 2 h 35 min
   * - Collector sign-off with ``--record``: SIGNOFF PASS
     - 2 h 25 min
   * - Late change's collector: ECO placement; detailed route started
     - 2 h 4 min
   * - Late change's collector routing (detailed route 80.1 min on 8 threads, peak 20.5 GB)
     - 3 h 33 min
   * - Top routing: waited for the routing lock from the clock tree (2 h 35 min) until the late
       change's collector's route had ended
     - started at about 3 h 33 min
   * - Late change's collector final database, GDS
     - 3 h 41 min, 3 h 42 min
   * - Late change's collector sign-off with ``--record``: SIGNOFF PASS
     - 4 h 13 min
   * - Top routing (detailed route 84.5 min on 12 threads, peak 22.2 GB, 0 violations)
     - 5 h 13 min
   * - Top ECO loop, round 1: extraction done, round started
     - 5 h 14 min

Collector
---------

The collector's sign-off passed every class that applies:

.. code-block:: text

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its inputs are those of R8's collector byte for byte (no commit after R8's part 1 touches the
collector's RTL, flow, constraints or sign-off configuration). Synthesis and placement gave the
same 56,409 and 58,133 cells, but the detailed route did not repeat R8's: the wires came to
336,593 µm against 336,572 µm, and the slacks moved with them.

.. list-table:: Table 2: Collector sign-off, R8 and R9
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - Setup, SS
     - +26.011 ps
     - +20.594 ps
   * - Hold, FF
     - +3.047 ps
     - +2.913 ps
   * - Placed cells
     - 58,133
     - 58,133
   * - Wire length
     - 336,572 µm
     - 336,593 µm
   * - Power in the workload
     - 37.55 mW
     - 37.56 mW
   * - Static drop
     - 0.72%
     - 0.72%
   * - Port skew, clock pin slew
     - 22.3 ps, 29.17 ps
     - 22.4 ps, 27.8 ps

The collector's rows of ``runs/signoff.csv`` are R9's.

The late change's collector
---------------------------

The late change was spliced into R9's collector by its ECO stage and signed off from its
patched copy:

.. code-block:: text

   SIGNOFF PASS collector_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table:: Table 3: Late change's collector sign-off, R8 and R9
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - Setup, SS
     - +15.087 ps
     - +14.879 ps
   * - Hold, FF
     - +2.177 ps
     - +2.342 ps
   * - Placed cells
     - 61,099
     - 61,099
   * - Wire length
     - 363,146 µm
     - 363,112 µm
   * - Power in the workload
     - 38.29 mW
     - 38.29 mW
   * - Static drop
     - 0.72%
     - 0.72%
   * - Port skew, clock pin slew
     - 19.7 ps, 24.86 ps
     - 19.6 ps, 25.3 ps

``make`` took its rows back into ``runs/signoff.csv`` (``take_record: 13 rows of collector_eco
taken``). Beside the sign-offs, the project's own checks passed on both collectors and rejected
their damaged inputs:

.. code-block:: text

   check_floorplan: 32 passed, 0 failed (collector, final database: SLVT 11,074 of 58,133 cells, 19.0%)
   check_floorplan_final_fails: every damaged copy was rejected
   scan_shift: 7 passed, 0 failed (collector); scan_shift_fails: the broken chain was rejected
   check_floorplan: 32 passed, 0 failed (late change's collector: SLVT 11,425 of 61,099 cells, 18.7%)
   scan_shift: 7 passed, 0 failed (late change's collector, 7,784 scan flops)
   scan_chain_lengths_fails: the cut chain was rejected
   four_state_reset: 16 passed, 0 failed; four_state_reset_fails: 2 passed, 0 failed
   collector_assertions: 12 passed, 0 failed

The top's clock tree
--------------------

The clock tree stage balanced every root of the top, the builder's copy of ``column_root_0``
included (section The top's first sign-off of run R8). Its report:

.. code-block:: text

   5_cts balanced: column_root_0, 168 registers at 6 to 6 stages, 681.2 ps slow (675.6 to 692.4), 392.3 ps fast (390.4 to 395.1); collector port registers 675.0 ps slow, 388.2 ps fast; lag -6.2 ps slow, -4.1 ps fast
   5_cts balanced: column_root_1, 576 registers at 6 to 6 stages, 658.2 ps slow (639.2 to 675.7), 372.8 ps fast (363.0 to 389.1); collector port registers 664.1 ps slow, 383.5 ps fast; lag 6.0 ps slow, 10.8 ps fast
   5_cts balanced: column_root_2, 1209 registers at 7 to 8 stages, 672.2 ps slow (643.9 to 682.2), 381.3 ps fast (365.6 to 393.5); collector port registers 665.2 ps slow, 383.9 ps fast; lag -7.0 ps slow, 2.7 ps fast
   5_cts balanced: column_root_3, 2035 registers at 7 to 11 stages, 659.9 ps slow (638.6 to 697.0), 379.8 ps fast (360.5 to 414.5); collector port registers 666.2 ps slow, 384.0 ps fast; lag 6.3 ps slow, 4.2 ps fast
   5_cts balanced: clone_1_column_root_0, 33 registers at 1 to 1 stages, 681.9 ps slow (680.5 to 683.0), 396.6 ps fast (395.6 to 397.5); collector port registers 675.0 ps slow, 388.2 ps fast; lag -6.9 ps slow, -8.5 ps fast
   5_cts balanced: boundary_root_1, 199 registers at 4 to 4 stages, 662.3 ps slow (657.5 to 666.3), 378.7 ps fast (375.6 to 381.3); collector port registers 664.1 ps slow, 383.5 ps fast; lag 1.8 ps slow, 4.8 ps fast

These are estimates on placement wires; the ECO loop judges the routed tree on its extraction.

The top's route and first ECO round
-----------------------------------

The top's routing stage took the lock once the late change's collector's route had ended. Its
global route had no overflow, and its detailed route took 84.5 min on 12 threads (R2: 44.7 min),
peaked at 22.2 GB, and went from 9,371 violations after its first pass and 1,132 after its
second to 0:

.. code-block:: text

   route: global route overflow 0 (0 horizontal, 0 vertical)
   [INFO DRT-0199]   Number of violations = 0.

The ECO loop's first round extracted the routed database. The builder's copy of
``column_root_0`` is within 0.2 ps of its collector at SS; collector 3's column tree is the
furthest off:

.. code-block:: text

   6_eco round 1 extracted slow: WNS 13.3 ps, TNS 0.0 ps, worst hold slack 15.0 ps
   6_eco round 1 extracted fast: WNS 196.6 ps, TNS 0.0 ps, worst hold slack -6.6 ps
   6_eco round 1 extracted: clone_1_column_root_0, 33 registers at 1 to 1 stages, 650.8 ps slow (646.7 to 653.0), 384.2 ps fast (380.9 to 386.1); collector port registers 650.6 ps slow, 379.9 ps fast; lag -0.2 ps slow, -4.3 ps fast
   6_eco round 1 extracted: column_root_3, 2035 registers at 7 to 11 stages, 624.4 ps slow (602.7 to 651.0), 365.0 ps fast (349.3 to 393.0); collector port registers 644.1 ps slow, 376.3 ps fast; lag 19.6 ps slow, 11.3 ps fast

The round had not ended when the make was stopped.

Where R9 ended
--------------

The make was stopped in the top's first ECO round, and the machine that held its build folder
was replaced before it could be taken up again, so no later stage of R9 exists. The rest of the
top's ECO loop, its final database, GDS and views, its sign-off, flat timing across both levels
and its damaged inputs, the top's floorplan and scan checks, the late change's top with its
sign-off and flat timing, and the pin-order and keep-out views of the late change never ran in
R9. What R9 gave is its two collector sign-offs, their rows of ``runs/signoff.csv``, and the
top's clean route and first extraction above. Run R10 builds the same sources again from an
empty build folder.
