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
collector's route until the top's route asked for it, and kept the late change's collector's
route stopped (``SIGSTOP`` on its waiting ``flock``) until it was let go by hand. The stages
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

Collector
---------

The collector repeated R9 figure for figure: the same 56,409 cells after synthesis and 58,133
placed, and the same sign-off figures (setup +20.594 ps at SS, hold +2.913 ps at FF, 37.56 mW,
static drop 0.72%, port skew 22.4 ps, clock pin slew 27.8 ps). Its ``--record`` run wrote rows
identical to R9's, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's clock tree
--------------------

The top's synthesis, placement and clock tree repeated R9's: every balance line of the clock
tree stage is the same to the tenth of a picosecond, the builder's copy of ``column_root_0``
included (lag -6.9 ps slow, -8.5 ps fast), and the scan stage traced the same chains.
