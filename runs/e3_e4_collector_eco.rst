E3 and E4: the collector ECO with its large nets split
=====================================================

E2's sign-off failed on data slew at FF, on frozen nets of 83 and 93 sinks that the ECO's full
reroute had made slower, and on setup by 3.2 ps (record of E1 and E2). Both runs start from C8's
routed collector with E2's splice and leaf buffers, and change only the repair at the global
route in ``eco/collector_eco.tcl``.

E3
--

E3 ran the first form of the change, which was not committed on its own. It sets a fanout limit
of 40 before ``repair_design``, so that every net of more than 40 sinks is split, and repairs
setup with 25 ps of margin in place of 10, the 14 ps that E2 lost from the global route to
extraction and some more. On the global route:

.. code-block:: text

   [INFO RSZ-0035] Found 142 fanout violations.
   [INFO RSZ-0038] Inserted 187 buffers in 143 nets.
   eco after second repair slow: WNS 25.8 ps, TNS 0.0 ps, worst hold slack 9.0 ps
   eco after second repair fast: WNS 205.3 ps, TNS 0.0 ps, worst hold slack 6.3 ps
   collector_eco: cells added 4096, removed 1292, resized 48, moved 4; nets changed 6217

The detailed route ended with 0 violations (71 minutes beside the top's sign-off, peak 20.7 GB).
On the extracted wires, setup was -8.8 ps at SS on one endpoint before the flavour swaps and
+14.6 ps after them, and hold +2.4 ps at FF. The frozen nets of E2's slew misses were under the
limit, but the timing stage's own slew report (limit 300 ps) listed 129 pins of the new tail
logic at up to 421 ps:

.. code-block:: text

   g_lane[1].u_lane/eco_tail_2539/B      300.00  421.27 -121.27 (VIOLATED)

Every one of them hangs on one of four buffers that the resizer had inserted for the fanout
limit, each a BUFx2 driving 37 to 40 sinks (``fanout94``, ``fanout99``, ``fanout146``,
``fanout126``). On the global route estimate their edges had met the limit. E3 was stopped
before its views and sign-off, since the misses were plain from the timing stage.

E4
--

E4 (commit efc9d0e) keeps E3's change and sizes every buffer that ``repair_design`` adds to
BUFx6f, in its own flavour, where it drives more than 16 sinks. 183 of the 187 new buffers were
sized so.

.. code-block:: text

   collector_eco: 183 new buffers of more than 16 sinks sized to BUFx6f
   eco after second repair slow: WNS 25.4 ps, TNS 0.0 ps, worst hold slack 8.9 ps
   collector_eco: cells added 4104, removed 1292, resized 14, moved 2; nets changed 6226
   eco extracted slow: WNS 9.1 ps, TNS 0.0 ps, worst hold slack 9.5 ps
   eco final slow: WNS 15.5 ps, TNS 0.0 ps, worst hold slack 9.5 ps
   eco final fast: WNS 214.2 ps, TNS 0.0 ps, worst hold slack 2.9 ps

The detailed route ended with 0 violations in 57 minutes (peak 20.5 GB), and the timing stage
found no pin over its 300 ps slew limit. The ECO's own sign-off
(``signoff run signoff/collector_eco.toml --record``, from the patched copy of the sources)
passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS collector_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable there, because the patched copy under ``build/eco/src`` has no locked
limits beside it to compare. Its limits files are copies of the project's. The collector's
floorplan check on the ECO's final database passes 32 of 32, the SRAMs' locations and
orientations among them, with both lane channels under 65% (59.8% and 61.5%).

.. list-table:: Table 1: The collector ECO by run (sign-off figures, or the timing stage's where no sign-off ran)
   :header-rows: 1

   * - Figure
     - E2
     - E3
     - E4
   * - Verdict
     - SIGNOFF FAIL (electrical, slack)
     - not signed off
     - SIGNOFF PASS
   * - Setup at SS
     - −3.2 ps
     - +14.6 ps (timing stage)
     - +15.5 ps
   * - Hold at FF
     - +2.2 ps (timing stage)
     - +2.4 ps (timing stage)
     - +2.9 ps
   * - Worst data slew
     - 338.9 ps at FF, 60 pins over 320 ps
     - 421 ps at SS, 129 pins over 300 ps (timing stage)
     - under 320 ps at every corner
   * - Cells added, removed
     - 3,932, 1,292
     - 4,096, 1,292
     - 4,104, 1,292
   * - Nets changed
     - 5,939
     - 6,217
     - 6,226
   * - SLVT share
     - 18.1%
     - ―
     - 18.0%

E4's figures were written to ``runs/signoff.csv`` under ``collector_eco``. The picture of the
changed area (``images/eco_changed_area.png``, written by ``eco/changed_area.py`` from E4's
final database) shows the new and changed cells in red beside the frozen ones in grey.

What is open, and the mutants
------------------------------

- The hold margin of the ECO'd collector is 2.9 ps at FF. Flat timing read paths inside a
  block 4 to 6 ps worse than the block alone, and the frozen design already misses hold by
  1.20 ps at FF in flat timing, so the ECO'd design is likely to miss there too until the top's
  sample inputs get their delay cells.
- The mutation run on the patched RTL kept two survivors: bit 8 of ``job_bin`` on its hold path,
  which the README shows to change no output, and the condition of the Prepare step's last
  cycle stuck at 1 (``rtl/lane_engine.sv:365`` of the patched copy). The second shows only when
  RUN is set again late in a bin after a stop and a new K, so that the boundary falls inside the
  second Prepare and the bin arms with the new T beside the old TT. The ``tail`` test now has
  that phase. It fails on a hand-made copy of the mutant (``BENCH FAIL 9 errors``, four lanes'
  ``det_flag 0000``, expected ``1111``) and passes on the patched RTL, and the ECO's sign-off,
  run again with it, passes (SIGNOFF PASS, the survivor caught by ``test=tail``).
- The top with the ECO'd collector (``make eco-top``), its sign-off and flat timing across the
  ECO'd design have not been run. A first attempt on E2's views was stopped by the kernel's
  out-of-memory killer in its first detailed route, while two sign-off runs held most of the
  memory. After its first round's extraction, the collectors' port registers lagged the top's
  columns by at most 2.9 ps at SS and 6.5 ps at FF, and 27 hold endpoints were under 10 ps.
