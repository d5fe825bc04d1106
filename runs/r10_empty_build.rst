R10: the mended design built again from an empty build folder, the top routed first
===================================================================================

R10 builds commit 8270238 from an empty build folder, by

.. code-block:: text

   make -k -j3 signoff SIGNOFF_RECORD=--record

in the main checkout, with ``build/`` linked to an empty folder under ``/var/cache``. The
machine that held R9's build folder had been replaced, so no stage of R9 is reused. Commit
8270238 differs from R9's commit 1accf02 only in run records and documents, which no stage
reads, so R10 builds the same sources as R9. The checkout's only change against the commit
during the run was to the run records and documents.

The make started at 22:25:18 on 2026-12-30. This record was written while it ran; what had not
ended when it was committed is said below.

The machine and the order of the routes
---------------------------------------

The machine is of the same kind as R9's: 15 cores (Intel Xeon at 2.00 GHz) and 47 GB.

The routing stages share one lock, so that two detailed routes (20 to 28 GB each) never run
at once. In R9 the late change's collector took the lock as soon as its ECO placement had
ended, and the top, whose clock tree was done 30 minutes later, waited an hour for it. In R10
a script outside the project gave the top the lock first: it held the lock from the end of the
collector's route until the top's route asked for it, and keeps the late change's collector's
route stopped (``SIGSTOP`` on its waiting ``flock``) while the top's route and ECO loop run. The stages
themselves, their inputs and their thread counts are those of ``make``; only the order in which
the lock was granted differs. The script is not in the tree, since ``make`` alone gives a
correct build in either order.

Timeline
--------

Times are from the start of the make, read from the dates of the files that each step wrote.

.. list-table:: Table 1: R10 by step
   :header-rows: 1

   * - Step
     - Done after
   * - Collector synthesis, placement, clock tree
     - 5 min, 14 min, 24 min
   * - Collector routing (detailed route on 8 threads, peak 21.5 GB)
     - 1 h 51 min
   * - Collector final database and GDS
     - 2 h 1 min
   * - Top synthesis (after the routed collector's views)
     - 2 h 8 min
   * - Late change's collector: ECO placement ended, its route stopped before the lock
     - 2 h 17 min
   * - Top placement, clock tree
     - 2 h 27 min, 2 h 46 min
   * - Collector sign-off with ``--record``: SIGNOFF PASS
     - 2 h 38 min
   * - Top routing started (lock granted)
     - 2 h 46 min
   * - Top routing (detailed route 90.6 min on 12 threads, peak 21.3 GB, 0 violations)
     - 4 h 36 min
   * - Top ECO loop, round 1: extraction done, round started
     - 4 h 37 min
   * - Top ECO round 1: repairs placed, route of its changes started
     - 4 h 44 min

Collector
---------

The collector repeated R9 figure for figure: the same 56,409 cells after synthesis and 58,133
placed, and the same sign-off figures (setup +20.594 ps at SS, hold +2.913 ps at FF, 37.56 mW,
static drop 0.72%, port skew 22.4 ps, clock pin slew 27.8 ps). Its ``--record`` run wrote rows
identical to R9's, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the collector passed and rejected their damaged inputs, with R9's
counts:

.. code-block:: text

   check_floorplan: 32 passed, 0 failed (final database: SLVT 11074 of 58133 cells, 19.0%, at most 28%)
   check_floorplan_final_fails: every damaged copy was rejected
   scan_shift: 7 passed, 0 failed; scan_shift_fails: the broken chain was rejected
   four_state_reset: 16 passed, 0 failed; four_state_reset_fails: 2 passed, 0 failed
   collector_assertions: 12 passed, 0 failed

The top's clock tree
--------------------

The top's synthesis, placement and clock tree repeated R9's: every balance line of the clock
tree stage is the same to the tenth of a picosecond, the builder's copy of ``column_root_0``
included (lag -6.9 ps slow, -8.5 ps fast), and the scan stage traced the same chains.

The top's route and first ECO round
-----------------------------------

The top's route started 47 minutes sooner than in R9 and repeated R9's: global route with no
overflow, and a detailed route of 90.6 min on 12 threads (R9: 84.5 min) whose violations after
its first two passes were R9's, 9,371 and 1,132, and then went by 634, 29, 3, 1 and 1 to 0:

.. code-block:: text

   route: global route overflow 0 (0 horizontal, 0 vertical)
   route: nets breaking antenna rules after detailed route: 0
   route: detailed route violations: 0

The ECO loop's first extraction gave R9's figures to the tenth of a picosecond. The builder's
copy of ``column_root_0`` is within 0.2 ps of its collector at SS, and collector 3's column
tree lags its collector by 19.6 ps at SS, the worst lag, within the 50 ps target:

.. code-block:: text

   6_eco round 1 input, slow corner: setup 23.57 ps, hold 14.96 ps
   6_eco round 1 input, fast corner: setup 212.97 ps, hold -6.58 ps
   6_eco round 1 input: 272 sample pins, hold -0.64 to 44.71 ps, setup 158.46 to 282.17 ps, 150 below 25 ps of hold
   6_eco round 1 input misses: hold -6.58 ps at the fast corner; 150 sample pins below 25.0 ps of hold; pins over the slew limit
   6_eco round 1: worst lag 19.6 ps

The round balanced ``column_root_1`` (lag 10.4 ps to -4.6 ps at SS), which left the worst hold
slack at FF at -11.3 ps by its estimate, inserted 365 delay cells for 256 hold endpoints below
10 ps and 168 sample pins below 28 ps, buffered eight nets over the slew limit, and legalized
the 376 cells it added or changed. Its route of the 3,385 nets that these touch left 5,815
violations after its first pass (32.8 min, peak 23.5 GB), and its second pass was running when
this record was committed:

.. code-block:: text

   6_eco round 1 balanced fast: WNS 209.8 ps, TNS 0.0 ps, worst hold slack -11.3 ps
   6_eco round 1: 256 hold endpoints below 10.0 ps
   6_eco round 1: 168 sample pins below 28.0 ps
   6_eco: 365 delay cells inserted
   6_eco: 376 cells added or changed, 3385 nets to route again

What R10 has not reached
------------------------

When this record was committed, the make was in the top's first ECO round, and the late
change's collector's route was still held back behind the top's ECO loop. The rest of the
top's ECO loop, its final database, GDS and views, its sign-off, flat timing across both levels
and its damaged inputs, the top's floorplan and scan checks, the late change's collector's
route and sign-off, the late change's top with its sign-off and flat timing, and the pin-order
and keep-out views of the late change had not run. A make started again on the same build folder takes up the stages whose
stamps are missing; the sign-offs are phony targets, so such a make should name ``-o
signoff-collector`` to keep the collector's sign-off of this run.
