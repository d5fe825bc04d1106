R2: make -k signoff from a clean checkout of commit d724574
============================================================

R2 runs ``make -k -j3 signoff`` in one piece on a fresh clone of commit d724574, with ``build/``
linked to an empty folder under ``/var/cache``, and no other job of the project on the machine.
The environment is the one that CI gives (``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set,
nothing downloaded). The locked limits were beside the clone, so that sign-off's ``lock`` check
compared them (it passed); in the late change's patched copy under ``build/eco/src`` it is not
applicable, as in every ECO run.

.. code-block:: text

   git clone <repository at d724574> clean && cd clean
   ln -s /var/cache/.../clean_build build
   /usr/bin/time -v make -k -j3 signoff

The make started at 02:56 on 2026-12-28. This record gives what it had done when the working
session landed, six hours after the session's start (section Not yet done); the rest of the run
is to be recorded from its log.

Timeline
--------

Times are from the start of the make, read from the dates of the files that each step wrote.

.. list-table:: Table 1: R2 by step
   :header-rows: 1

   * - Step
     - Done after
   * - Collector synthesis
     - 2 min
   * - Collector clock tree (``5_cts.odb``)
     - 14 min
   * - Collector routing (detailed route 37.7 min, stage peak 21.6 GB)
     - 58 min
   * - Collector final database and GDS
     - 1 h 4 min
   * - Collector sign-off: SIGNOFF PASS
     - 1 h 21 min
   * - Top synthesis (after the routed collector's views)
     - 1 h 8 min
   * - Top placement, clock tree
     - 1 h 18 min, 1 h 27 min
   * - Late change's collector: final database (ECO detailed route 36.9 min, stage peak 20.7 GB)
     - 1 h 59 min
   * - Late change's collector sign-off: SIGNOFF PASS
     - 2 h 21 min
   * - Top routing (waited for the routing lock behind the ECO's route until about 1 h 53 min;
       detailed route 44.7 min, peak 22.1 GB)
     - 2 h 49 min

The top's detailed route took 44.7 minutes on 12 threads, where T11's took 35.4. In R2 the late
change's collector sign-off (about 11 GB with its workers) ran beside it on the same 15 cores for
22 minutes, which is the likely cause; the route's result is the same to the byte.

Results so far
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: 32 passed, 0 failed
   check_floorplan_final_fails: every damaged copy was rejected
   scan_shift: 7 passed, 0 failed
   scan_shift_fails: the broken chain was rejected
   collector_assertions: 12 passed, 0 failed
   four_state_reset: 16 passed, 0 failed
   four_state_reset_fails: 2 passed, 0 failed
   PASS  frozen       4 of 4 items passed, 375 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS collector_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_floorplan: 32 passed, 0 failed
   scan_chain_lengths_fails: the cut chain was rejected
   scan_shift: 7 passed, 0 failed
   scan_shift_fails: the broken chain was rejected

Every database so far is byte for byte the one that the per-stage builds made and that the
committed figures come from:

.. list-table:: Table 2: SHA-256 of the databases, per-stage build and R2
   :header-rows: 1

   * - Database
     - Per-stage run
     - SHA-256 (first 16 digits), both builds
   * - Collector, routed (``6_route.odb``)
     - T11
     - ``36560fed40167102``
   * - Collector, final (``final.odb``)
     - C8, T11, C9
     - ``dd3ee85241a8255c``
   * - Late change's collector, final
     - E4, E7
     - ``0a7b8b552c33ac18``
   * - Top, routed (``6_route.odb``), the input of T13's round
     - T11
     - ``2b8c84a521c67f2b``

Both collector sign-offs give the figures of ``runs/signoff.csv`` to the last digit (``record``
passes on each): collector setup +22.688 ps at SS, hold +2.712 ps at FF, 37.42 mW; late change's
collector setup +15.538 ps, hold +2.872 ps, 38.08 mW. The fix after C9 and E7 (the ECO's rules copy
``runs/signoff.csv`` into the patched copy) holds: the late change's ``record`` check passes in a
clean checkout.

Not yet done
------------

When this record was written, the top's ECO round was routing its 416 delay cells (the same
count as T13's round). Still to come, in this order: the round's judgement, the top's final
database, GDS and views, the late change's top (its round holds the routing lock), the two top
sign-offs side by side, flat timing across both levels for each, the top's floorplan and scan
checks and the hand-off views. Release 1.0 is not made until they have passed, and the release
bars (``signoff run --release``) have not been run on R2's build.
