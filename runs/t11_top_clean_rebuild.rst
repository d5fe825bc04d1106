T11: both levels rebuilt from a clean checkout
==============================================

T11 built both levels from a fresh clone of commit 8883a53 into an empty build folder, with
the frozen design's targets of ``make -k -j3`` (``signoff-collector``, ``signoff-blustery_det``,
flat timing, the floorplan and scan checks on the routed databases, the four-state reset, the
assertion probe and the pin-order and keep-out views, each beside its failing run). The machine
that held T10's database had been replaced, so nothing of it was left. The flow is T10's, with
two changes in commit 8883a53:

- The routing stages of both levels and of the late change take a lock (``flock``), so that
  ``make -j`` never holds two detailed routers at once. Each peaks at 20 to 25 GB on this
  machine of 47 GB.
- The top's detailed routing, alone under that lock, runs on 12 threads in place of 8.

Sign-off runs name their cores (collector 6, top 10). Nothing else changed, and the late change's
targets were left out of this make, so that its routing could not take the lock ahead of the
top's.

The collector
-------------

The collector came out as C8 did: the same setup (+18.5 ps at SS) and hold (+2.7 ps at FF) after
its ECO stage, 58,584 cells without taps and fill, 18.4% SLVT, and 0 router violations. Its
detailed routing took 49.6 minutes (peak 21.6 GB). Sign-off passed:

.. code-block:: text

   SIGNOFF PASS collector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The floorplan and scan checks on its routed database passed (``check_floorplan``: 32 passed; scan
shift through its six chains of 1,240 flops: 7 passed) and rejected their damaged copies.

The top
-------

Up to the last ECO round, the top's figures are T10's to the tenth of a picosecond (Table 1), so
the clock tree, the global route and the first extraction repeat from the committed files. The
detailed route on 12 threads took 35.4 minutes (T10: 43.9 on 8); the ECO rounds' routes took
about as long as T10's.

.. list-table:: Table 1: T11 by stage (``build/blustery_det``)
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Other
   * - Clock tree, after repair
     - +8.6 ps
     - −4.2 ps (FF)
     - skew 82.7 ps at SS, 78.0 ps at FF; insertion 626.4 ps mean at SS; worst register clock
       pin slew 42.9 ps on estimates, none over 45 ps
   * - Route, after repair at global route
     - +14.4 ps
     - +7.7 ps (FF)
     - detailed route 35.4 min on 12 threads, peak 22.2 GB, 0 violations
   * - ECO round 1, extracted
     - +40.1 ps
     - −5.3 ps (FF)
     - worst root lag 15.5 ps; 319 delay cells and 6 slew buffers, routed with 0 violations
       (38.7 min, peak 23.6 GB)
   * - ECO round 2, extracted
     - +36.6 ps
     - −3.4 ps (FF)
     - worst root lag 8.2 ps; 53 delay cells and 2 slew buffers (39.2 min, peak 24.2 GB)
   * - ECO round 3, extracted
     - +38.1 ps
     - −2.7 ps (FF)
     - worst root lag 8.3 ps; 11 delay cells
   * - Last check, extracted
     - +37.8 ps
     - −2.0 ps (FF, both corners in one session)
     - worst root lag 7.9 ps, converged; collector clock pins 357.2 to 361.7 ps at SS

The loop converged at the check round about 5 hours 22 minutes after the clean make started,
and ``final.odb`` followed. The hold figure of the ECO rounds is read with both corners in one
session, where T10's session with the fast corner alone on the same parasitics gave +4.5 ps.

The project's own checks on the routed top ran beside it. The top floorplan check on
``final.odb`` passes 176 of 176 and rejects every damaged copy, and the scan shift through all 28 chains passes 29 of 29.

What did not run
----------------

The top's sign-off of T11 started about 5 hours 45 minutes after the clean make, and had not
ended when this record was written, so the clock pin slew at TT, the class that T9 left open,
still has no verdict on the mended tree. Flat timing and the pin-order and keep-out views come
after that sign-off in make and did not run. The scan shift's run on broken chains had not ended either.
