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
     - −2.0 ps (FF, budgets without wires)
     - worst root lag 7.9 ps, converged; collector clock pins 357.2 to 361.7 ps at SS

The loop converged at the check round about 5 hours 22 minutes after the clean make started,
and ``final.odb`` followed. The hold figure of the ECO rounds' extracted lines is read before
the round reads its constraints again on the extracted wires, so the port budgets still count
from the arrivals without wires (T12 record, section Fix). The same session gives +9.4 ps at FF
once they are read again.

The project's own checks on the routed top ran beside it. The top floorplan check on
``final.odb`` passes 176 of 176 and rejects every damaged copy, and the scan shift through all 28 chains passes 29 of 29.

Sign-off
--------

``signoff run signoff/blustery_det.toml --record -j 10`` ran on T11's final database in this
build folder, with the stamps of every stage unchanged, so nothing was built again. The first run
passed every class but ``clocks``, which failed only on the pending row that T9 had left:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row blustery_det:clocks: remove the row
   SIGNOFF FAIL blustery_det (not signed off): 28 passed; failed: clocks

With the row taken out of ``signoff/pending``, the second run signed the top off (1 h 50 min
on 10 cores, beside the collector ECO's routing):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 4972 s
   PASS  slack        36 of 36 items passed, 3845 s
   PASS  electrical   13 of 13 items passed, 3844 s
   PASS  ir           2 of 2 items passed, 4404 s
   PASS  drc          3 of 3 items passed, 4450 s
   SIGNOFF PASS blustery_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Table 2: The top's sign-off, T9 and T11
   :header-rows: 1

   * - Figure
     - T9
     - T11
   * - Verdict
     - SIGNOFF FAIL on ``clocks``
     - SIGNOFF PASS
   * - Register clock pin slew at TT
     - 78.97 ps, 33 of 4,898 pins over 60 ps
     - 40.74 ps, none over
   * - Port register skew (``clk``, worst corner)
     - within 50 ps
     - 31.4 ps at FF
   * - Setup, worst corner and mode
     - +18.0 ps at SS
     - +14.97 ps at SS (``dma_ready`` to ``u_stream_merge/skid_data[31]``)
   * - Hold, worst corner and mode
     - +9.8 ps at FF
     - +9.39 ps at FF (``u_reg_bridge/register_data[11]`` to ``bus[3].data[11]``)
   * - Worst data slew
     - under 320 ps
     - 316.9 ps at SS (``u_reg_bridge/place6108/A``)
   * - Static IR drop
     - VDD 1.19%, VSS 0.96%
     - VDD 1.19% (8.35 mV at the haze SRAM), VSS 0.96%
   * - Mean ``clk`` arrival at the top's registers
     - 586.9 ps at SS
     - 587.0 ps at SS, 460.9 ps at TT, 389.7 ps at FF
   * - Power
     - 175.1 mW
     - 175.26 mW

The figures were written to ``runs/signoff.csv``. The mutation run kept one survivor, the reset of
the stream's skid register, which the README lists with the reason that no bench within the
specification kills it.

Flat timing
-----------

``scripts/flat_timing`` on the two sign-off runs' netlists and parasitics passes at SS in both
modes and fails at FF in both modes:

.. code-block:: text

   flat_timing: func SS setup WNS 14.15 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: FAIL func FF: negative hold slack -1.2 ps across the collector boundary (samples)
   flat_timing: func FF setup WNS 230.69 ps, hold WNS -1.20 ps, TNS 0.00 ps setup and -8.83 ps hold, 16 violating endpoints: failed
   flat_timing: func FF clock arrival difference 2.58
   flat_timing: 2 passed, 2 failed

The levels' mean clock arrivals are 1.83 ps apart at SS and 2.58 ps at FF (T9: 4.7 and 5.0 ps).
The worst miss is ``smp_data[244]`` into ``u_collector3/g_lane[3].u_lane/sample_s0[4]``. Its
hold budget counts from the clock pin of one reference register of collector 3, whose early
arrival is 362.8 ps, and the capturing register's late arrival is 411.3 ps. Of the 48.6 ps
between them, 8.7 ps lie on the branches below ``u_collector3/clkbuf_0_clk_regs``. The other
39.8 ps lie on the path from ``clk`` to that buffer, which both share, where the early and late
derates differ, and no reconvergence credit is given back, because a port delay has no clock
path of its own.
The hold buffer that the collector put on the input (``hold5471``, 40.6 ps) leaves 1.20 ps
missing. T9 passed the same group by 0.50 ps. Each level passes hold alone, the top through the
collector's timing view.

The fix is a delay cell at the top on each sample input that flat timing finds under 10 ps of
hold, made in a scripted ECO round on the closed top and followed by a new sign-off. It has not
been run, because one round and the top's sign-off take about 2 h 40 min together on this
machine. ``scripts/flat_timing_fails`` ran beside it on its damaged inputs.

Scan shift on broken chains, and what did not run
-------------------------------------------------

The top's run on broken scan chains (``scripts/top_scan_shift_fails``) first ran beside both
sign-offs and the collector ECO's routing, and hit its 3,600 s limit after 1,250 of 1,666 shifts
(``FAIL simulation: the run did not finish``). Run again with fewer jobs beside it, it took
1,516 s and rejected the broken chains (``top_scan_shift: 24 passed, 5 failed``, then
``top_scan_shift_fails: the broken chains were rejected``).

``make -k signoff`` has not run in one piece: T11's make
covered the frozen design up to the top's last ECO round, and the top's two sign-offs and flat
timing ran later on the same build folder, with every stamp unchanged.
