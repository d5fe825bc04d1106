C9 and E7: the collector and its ECO from a clean checkout
==========================================================

C9 and E7 built the collector level, closed and with the late change, from a fresh clone of
commit a28fedb into an empty build folder under ``/var/cache``, in one ``make -k`` with these
targets of ``make signoff``:

.. code-block:: text

   signoff-collector collector-check-final collector-check-final-fails collector-scan-shift-final
   collector-scan-shift-final-fails collector-assertions fourstate fourstate-fails collector-pin-order
   collector-keep-out eco-collector-signoff eco-collector-check eco-collector-pin-order
   eco-collector-keep-out

The top's targets were left out, because the top's flow and sign-off take longer than the rest of
a working session (README, section Status). The make ran beside the sign-off runs of E6 with a
lower priority (``nice`` 10) and took 2 h 8 min (7,656 s):

.. list-table:: Table 1: C9 and E7 from the clean checkout
   :header-rows: 1

   * - Step
     - Done after
   * - Collector synthesis
     - 2 min
   * - Clock tree (``5_cts.odb``)
     - 11 min
   * - Routing (detailed route 30.8 min, peak 20.9 GB)
     - 47 min
   * - Final database and GDS
     - 52 min
   * - Collector sign-off (SIGNOFF PASS)
     - 1 h 8 min
   * - Own checks on the collector, synthesis of the patched RTL
     - 1 h 14 min
   * - ECO placement and global route
     - 1 h 18 min
   * - ECO detailed route (30.9 min, peak 20.2 GB), final database
     - 1 h 56 min
   * - ECO sign-off
     - 2 h 7 min

Results
-------

.. code-block:: text

   SIGNOFF PASS collector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_floorplan: 32 passed, 0 failed
   check_floorplan_final_fails: every damaged copy was rejected
   scan_shift: 7 passed, 0 failed
   scan_shift_fails: the broken chain was rejected
   collector_assertions: 12 passed, 0 failed
   four_state_reset: 16 passed, 0 failed
   four_state_reset_fails: 2 passed, 0 failed
   pin_order: wrote build/collector/views/collector_pin_order.csv
   SIGNOFF FAIL collector_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
   check_floorplan: 32 passed, 0 failed

``lock`` is not applicable in the clone, which has no locked files beside it. Both levels
repeated the per-stage builds exactly. The closed collector's final database has the same
SHA-256 as the one that the committed figures come from (``dd3ee852...``), and so has the ECO'd
collector's (``0a7b8b55...``); their sign-off figures are the same to the last digit:

.. list-table:: Table 2: Sign-off figures, per-stage build and clean checkout
   :header-rows: 1

   * - Figure
     - Collector (T11)
     - Collector, C9
     - ECO (E4)
     - ECO, E7
   * - Setup at SS
     - +22.688 ps
     - +22.688 ps
     - +15.538 ps
     - +15.538 ps
   * - Hold at FF
     - +2.712 ps
     - +2.712 ps
     - +2.872 ps
     - +2.872 ps
   * - Power
     - 37.42 mW
     - 37.42 mW
     - 38.08 mW
     - 38.08 mW
   * - Cell area
     - 7,916.7 um2
     - 7,916.7 um2
     - 8,285.0 um2
     - 8,285.0 um2

The patched collector's synthesized netlist differs from the per-stage one only in the source
paths of its ``src`` attributes, which name the build folder.

What did not repeat
-------------------

The ECO's sign-off failed on one item:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for collector_eco: run once with --record, and commit it

Sign-off's ``record`` check reads ``runs/signoff.csv`` in the folder that it runs in, and the
late change's sign-offs run in the patched copy ``build/eco/src``, which ``make eco-source``
fills with the sources and not with ``runs/``. The per-stage ECO sign-offs had a copy of the
record put there by hand before each run. The rules ``eco-collector-signoff`` and
``eco-top-signoff`` now copy ``runs/signoff.csv`` into the patched copy before they run. The
fix was run through make on the per-stage build (``make eco-collector-signoff``), with the
result below.

The rule copied the sources again (its inputs had changed), applied the patches, copied the
record and ran the ECO's sign-off on E4's database, which passes with ``record`` judged:

.. code-block:: text

   cp runs/signoff.csv build/eco/src/runs/signoff.csv
   cd build/eco/src && signoff run signoff/collector_eco.toml --out /work/main/build/eco/signoff/collector_eco
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_gsps=4 synth_cells=57857 die_area_um2=23757 core_area_um2=23692 cell_area_um2=8285 wire_length_um=3.5837e+05 power_mw=38.08 period_ns=1 setup_slack_ns=0.015538 hold_slack_ns=0.002872 timed_endpoints=32588 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS collector_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clean checkout's own ECO sign-off was not run again with the fix.
