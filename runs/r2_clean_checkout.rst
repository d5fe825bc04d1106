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

The make started at 02:56 on 2026-12-28 and ended after 6 h 25 min 31 s with exit status 0
and the line ``make signoff: every step ran``. All four sign-off configurations give SIGNOFF
PASS, flat timing across both levels passes in all four sessions for the closed design and for
the late change, and every own check passes and rejects its damaged input. Every sign-off
figure is the one that the per-stage runs recorded in ``runs/signoff.csv``. The first part of
this record was written while the run was going on; the sections Results and Top sign-offs,
flat timing and the end of make were completed from its log and build folder after it ended.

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
   * - Top ECO round: one routed round (416 delay cells, detailed route 36.1 min, peak
       23.3 GB), judgement of its result: converged
     - 3 h 42 min
   * - Top final database, GDS
     - 3 h 50 min, 3 h 51 min
   * - Top floorplan check on the routed database, top scan shift (29 chains), each beside its
       damaged copies
     - 4 h 4 min
   * - Late change's top: one routed round on the top's round result (one balance stage, 53
       delay cells, detailed route 33.9 min, peak 24.4 GB), converged, final database
     - 4 h 30 min, 4 h 38 min
   * - Top sign-off: SIGNOFF PASS (started at 4 h 30 min, once the late change's round had
       released the routing lock); flat timing across both levels and its damaged inputs
     - 5 h 46 min, 5 h 47 min
   * - Late change's top sign-off: SIGNOFF PASS (started at about 5 h 4 min); flat timing
       across both levels with the late change
     - 6 h 22 min, 6 h 22 min
   * - End of make (exit status 0; largest process 28.1 GB resident; machine peak 39.4 GB of
       47 GB, read every 30 s by a memory logger beside the run)
     - 6 h 25 min

The top's detailed route took 44.7 minutes on 12 threads, where T11's took 35.4. In R2 the late
change's collector sign-off (about 11 GB with its workers) ran beside it on the same 15 cores for
22 minutes, which is the likely cause; the route's result is the same to the byte.

Results
-------

The closing lines of each step, as the log gives them, in the order that make ran them (the
lines of the runs on damaged inputs that must fail are left out, apart from their verdicts):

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
   check_top_floorplan 2_floorplan: 33 passed, 0 failed
   check_top_floorplan 4_place: 70 passed, 0 failed
   check_top_floorplan final: 73 passed, 0 failed
   check_top_floorplan: 176 passed, 0 failed
   check_top_floorplan_final_fails: every damaged copy was rejected
   top_scan_shift: 29 passed, 0 failed
   top_scan_shift_fails: the broken chains were rejected
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blustery_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: func SS setup WNS 14.70 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 230.93 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.22 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed
   flat_timing_fails: both damaged inputs were rejected
   PASS  frozen       5 of 5 items passed, 447 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blustery_det_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   flat_timing: func SS setup WNS 8.53 ps, hold WNS 10.29 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 227.15 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.29 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.22 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed
   make signoff: every step ran; the verdicts are in build/signoff/NAME/report.json
   Elapsed (wall clock) time (h:mm:ss or m:ss): 6:25:31
   Exit status: 0

The four-state reset simulation (16 of 16 and its damaged runs 2 of 2) and the assertion probe
(12 of 12) ran at the start of the make, before the collector's synthesis ended.

The collectors' databases and the routed top are byte for byte the ones that the per-stage
builds made and that the committed figures come from, and the tops after their rounds give the
same DEF:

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
   * - Top, after the round (``6_eco.odb``, ``final.odb``)
     - T13
     - DEF the same byte for byte; the database differs (below)
   * - Late change's top, final
     - E8
     - DEF the same byte for byte; the database differs (below)

The two tops' databases after their ECO rounds are the same size as T13's and E8's and give the
same DEF, byte for byte (placement, netlist and every wire and via, written by ``final.tcl``), and
the rounds' logs are the same line for line apart from times and memory, with the same figures
to the hundredth of a picosecond (top: setup +18.35 ps at SS and hold +6.46 ps at FF on the
judged input, 272 sample pins at 28.90 to 60.16 ps of hold; late change's top: +14.62 ps and
+7.99 ps). The ``.odb`` files themselves differ in 10.7 MB from about 178 MB in, in data that
the DEF does not carry; instances and nets come in the same order with the same masters,
locations and connections. Where the difference lies in the database was not traced. The GDS
files of all four levels differ only in the dates of their library and structure records: read
record by record with the dates left out, each is the same as the per-stage build's.

Both collector sign-offs give the figures of ``runs/signoff.csv`` to the last digit (``record``
passes on each): collector setup +22.688 ps at SS, hold +2.712 ps at FF, 37.42 mW; late change's
collector setup +15.538 ps, hold +2.872 ps, 38.08 mW. The fix after C9 and E7 (the ECO's rules copy
``runs/signoff.csv`` into the patched copy) holds: the late change's ``record`` check passes in a
clean checkout.

Top sign-offs, flat timing and the end of make
----------------------------------------------

Both top sign-offs ran side by side for about 42 minutes and passed every check: the closed
top's in 1 h 16 min (of which ``drc`` took 59 min and ``slack`` 38 min, in parallel), the late
change's top's in 1 h 18 min. Their figures are those of T13 and E8 to the
last digit, and ``record`` passes on each:

.. list-table:: Table 3: the tops' sign-off figures in R2
   :header-rows: 1

   * - Figure
     - ``blustery_det`` (as T13)
     - ``blustery_det_eco`` (as E8)
   * - Setup slack, worst corner (SS)
     - +17.750 ps
     - +13.825 ps
   * - Hold slack, worst corner (FF)
     - +6.457 ps
     - +7.989 ps
   * - Port skew
     - 32.3 ps
     - 29.8 ps
   * - Clock pin slew, worst (TT)
     - 39.375 ps
     - 39.368 ps
   * - Static IR drop, VDD
     - 1.193%
     - 1.193%
   * - Power in the workload
     - 175.28 mW
     - 177.92 mW
   * - Placed cells (fill and taps aside)
     - 24,959
     - 25,013
   * - DRC markers outside the stock classes, router violations
     - 0, 0
     - 0, 0

Flat timing (``scripts/flat_timing``) read the sign-off runs' netlists and extracted SPEFs of
both levels and passed in all four sessions for each design, with the figures of T13 and E8;
its damaged inputs (a 500 ps core clock, and the top without its slow-corner SPEF) were both
rejected. The clock arrival of the collectors' registers and of the top's differ by 1.02 ps at
SS and 1.96 ps at FF in the closed design, and by 5.49 ps and 4.84 ps with the late change.

The make also wrote the hand-off views of all four levels (integration notes, section Views):
for each level GDS, LEF abstract, netlist, extracted SPEF, Liberty at SS, TT and FF, the
pin-order and keep-out views, and the SDC of each mode (the late change's collector keeps the
closed collector's constraints).

Nothing that the per-stage runs gave was missing or different in R2, apart from the ``.odb``
data and GDS record dates above. Release 1.0 is made at commit d724574 on this run; the release
bars (``signoff run --release``) on R2's build pass on all four levels (run R3).
