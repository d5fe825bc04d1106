T13: the top's routed rounds end when their input meets the targets
===================================================================

T13 changes how the top's flow closes after routing, and signs the top off again on the result.
Everything up to the routed database is T11's, reused by its content stamps
(``build/blustery_det/6_route.odb``); the collector is C8's, as T11 rebuilt it.

Why
---

``make -k signoff`` from a clean checkout was estimated at 11 to 12 hours (README), against a
working session of 8, and most of that time is detailed routing. Every detailed route of the top
took 35 to 45 minutes on 12 threads, whether it routed the whole design or a few hundred new
cells (Table 1), and the flow routed the top five times and the late change's top three times.

.. list-table:: Table 1: Detailed routes before T13 (minutes on 12 threads)
   :header-rows: 1

   * - Run and stage
     - Nets routed again
     - Detailed route
   * - T11 route (every net)
     - 26,328
     - 35.4
   * - T11 ECO rounds 1, 2 and 3
     - 3,238, 963, 226
     - 38.7, 39.2, 37.9
   * - T12 sample inputs
     - 264
     - 36.4
   * - E5 ECO rounds 1 and 2, sample inputs
     - 172, 53, 195
     - 36.9, 44.1, 45.5

The router already routes incrementally: it keeps every net that still has its wires and, in its
first three passes, routes only the others (OpenROAD's ``FlexDR::main``). Each pass still visits every worker region of the
die's 1,412 by 405 routing cells (0.57 µm) and builds its grid and the spacing costs of the fixed
shapes there, and that is the time. A probe routed T12's final database again with one signal net
in a hundred taken up (about 260 nets): its first pass took 2 min 47 s for 30% of the die,
against 4 min 1 s in T11's first round with 3,238 nets to route. ``perf`` sampled it for 60 s at
99 Hz (58,640 samples):

.. code-block:: text

   18.10%  drt::frLayer::getMinSpacingValue
    5.52%  drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper
    2.80%  drt::FlexDRWorker::modMinSpacingCostViaHelper
    2.38%  drt::FlexGridGraph::initEdges
    2.04%  drt::FlexDRWorker::modMinSpacingCostPlanarHelper
    1.90%  drt::FlexGridGraph::initGrids        (9.67% with its callees)
    0.08%  drt::FlexGridGraph::search

The maze search itself takes under 0.1%. A smaller change does not route faster, so the flow has
to route fewer times. The router already reads its layers (M2 to M7) from ``set_routing_layers``: a
second probe that gave ``detailed_route`` its own layers was refused (DRT-0509).

T11's logs show what the later routes bought. Round 2's input, with the constraints read again on
its extracted wires, already held 6.5 ps of hold at FF and 16.3 ps of setup at SS, and its worst
root lag was 8.2 ps, so rounds 2 and 3 raised endpoints that already met sign-off (53 and 11 delay
cells). What still needed an edit after round 1 were 88 sample pins under T12's 25 ps and two
load pins that rerouting had moved over the slew limit.

Change
------

``flow/blustery_det/eco.tcl`` now judges each round's input before it edits anything, with the
constraints read again on the extracted wires and the scan enable left free: every root within
20 ps of its collector, at least 5 ps of hold and 5 ps of setup at every endpoint at both corners,
at least 25 ps of hold and 20 ps of setup at every collector sample pin, and no pin over its slew
limit. An input that meets them all ends the loop and goes on unchanged; the check after the third
round applies the same targets and fails the stage if one is missed. An edit round aims above the
targets, so that the extraction after its route finds them met:

- delay cells in front of every endpoint under 10 ps of hold (as before), and of every sample pin
  under 28 ps, each where its setup slack carries the cells (20 ps kept on a sample pin);
- a buffer halfway along the wire of every load pin over the slew limit (as before), and of every
  standard cell's input pin above 288 ps, 10% inside the library's 320 ps, on nets with at most
  four such pins.

T12's separate stage for the sample inputs (``sample_hold.tcl``) is gone: its margin is one of the
rounds' targets, so the top's final database follows the rounds. *Blustery-DET specification*, section
Clocks, says the same.

The new judgement was tried on T11's and T12's databases before the run. On the input of T11's
check round it fails, as it must, and on T12's final database it passes with sign-off's figures
(T12 sign-off: setup +14.92 ps at SS, hold +9.35 ps at FF):

.. code-block:: text

   6_eco round check input: 272 sample pins, hold 10.37 to 49.95 ps, setup 157.63 to 269.45 ps, 88 below 25 ps of hold
   Error: eco.tcl, 148 6_eco: the last round's result misses its targets: 88 sample pins below 25.0 ps of hold

   6_eco round 2 input, slow corner: setup 16.00 ps, hold 10.33 ps
   6_eco round 2 input, fast corner: setup 233.35 ps, hold 9.35 ps
   6_eco round 2 input: 272 sample pins, hold 25.22 to 55.24 ps, setup 104.33 to 233.77 ps, 0 below 25 ps of hold
   6_eco round 2: the input meets every target, so the loop ends here

The first attempt at round 1 was stopped before its route. Its 288 ps search was set on the whole
design and so also caught the SRAMs' write-data pins (up to 463 ps, within their own views'
limits) and a collector's scan input, and it put one BUFx4f in front of 96 SRAM pins on one net.
The search now keeps to standard cells' pins and to nets with at most four pins in the band.

Result
------

One routed round closed the top:

.. code-block:: text

   6_eco round 1 input, fast corner: setup 240.38 ps, hold -5.28 ps
   6_eco round 1 input: 272 sample pins, hold 2.46 to 49.34 ps, setup 163.87 to 280.76 ps, 206 below 25 ps of hold
   6_eco round 1: worst lag 15.5 ps
   6_eco round 1: 319 hold endpoints below 10.0 ps
   6_eco round 1: 212 sample pins below 28.0 ps
   6_eco: 416 delay cells inserted
   6_eco: 438 cells added or changed, 3672 nets to route again
   6_eco: detailed route violations: 0
   6_eco round 2: worst lag 8.5 ps
   6_eco round 2 input, slow corner: setup 18.35 ps, hold 10.33 ps
   6_eco round 2 input, fast corner: setup 234.13 ps, hold 6.46 ps
   6_eco round 2 input: 272 sample pins, hold 28.90 to 60.16 ps, setup 102.14 to 232.24 ps, 0 below 25 ps of hold
   6_eco round 2: the input meets every target, so the loop ends here

Round 1 also stepped column root 2 from 15.5 ps of lag to 0.5 ps, and put 21 slew buffers in,
six on pins over 320 ps and 15 in the band; one net with seven pins in the band kept its wire.
Its detailed route took 34.9 minutes on 12 threads (peak 24.0 GB) and left no violation. The
whole stage, both extractions included, took 50 minutes, where T11's four rounds took 2 hours
43 minutes and T12's stage 50 minutes more without its wait for the routing lock. The final
database has 24,966 cells without taps and fill (T12: 25,008), 15.7% of them SLVT.

Sign-off
--------

``signoff run signoff/blustery_det.toml --record -j 10`` on T13's final database took 1 h 7 min
and signs the top off. The run's figures replace T12's in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2550 s
   PASS  slack        36 of 36 items passed, 2551 s
   PASS  clocks       16 of 16 items passed, 2950 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  ir           2 of 2 items passed, 3650 s
   PASS  routing      6 of 6 items passed, 4011 s
   SIGNOFF PASS blustery_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Table 2: The top before and after T13
   :header-rows: 1

   * - Figure
     - T12 (three rounds and the sample stage)
     - T13 (one round)
   * - Detailed routes after the first
     - 4
     - 1
   * - Setup, worst corner and mode (sign-off)
     - +14.92 ps at SS
     - +17.75 ps at SS
   * - Hold, worst corner and mode (sign-off)
     - +9.35 ps at FF
     - +6.46 ps at FF
   * - Worst data slew (sign-off, limit 320 ps)
     - 316.9 ps at SS (T11)
     - 286.5 ps at SS
   * - Register clock pin slew at TT (limit 60 ps)
     - 40.74 ps
     - 39.38 ps, none of 4,898 over
   * - Port register skew, ``clk``, worst corner (limit 50 ps)
     - 31.5 ps
     - 32.3 ps at FF
   * - Mean ``clk`` arrival at the top's registers (SS, TT, FF)
     - 586.9, 460.8, 389.7 ps
     - 587.2, 461.1, 389.9 ps
   * - Static IR drop
     - VDD 1.19%, VSS 0.96%
     - VDD 1.19% (8.35 mV at the haze SRAM), VSS 0.96% (6.70 mV at collector 2)
   * - Power
     - 175.26 mW
     - 175.28 mW
   * - Cells without taps and fill (flow count)
     - 25,008
     - 24,966
   * - Router violations, sign-off DRC
     - 0, pass
     - 0, pass

Hold at FF is 2.9 ps lower than T12's, since the loop now stops once every endpoint has 5 ps,
where T11's later rounds had raised every endpoint under 10 ps. Sign-off's limit is 0 ps, and
flat timing below keeps its margins.

Flat timing
-----------

``scripts/flat_timing`` on the sign-off runs' netlists and parasitics (collector C8's run, top
T13's) passes in all four sessions, and ``scripts/flat_timing_fails`` still sees it fail on its
damaged input:

.. code-block:: text

   flat_timing: func SS setup WNS 14.70 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 230.93 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.22 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed

The worst hold at FF is inside collector 0, as in T12. Across the boundary the smallest hold
margins at FF are 5.19 ps in the flags group, 5.81 ps in the haze group, 13.55 ps in the samples
group (T12: 11.47 ps) and 20.37 ps in the configuration group; the integration notes give each
group's arrival and required times.

Own checks on the routed top
----------------------------

``scripts/check_top_floorplan build/blustery_det final`` passes 176 of 176 and
``check_top_floorplan_fails final`` rejects every damaged copy; ``scripts/top_scan_shift``
flushes all 28 chains (29 of 29) and its failing run rejects the broken chains. The pin-order
and keep-out views were written again from the final database, and the keep-out view reads back
as written.

What was not run
----------------

The release bars (``signoff run --release``, run R1) judged T12's database and were not run on
T13's. ``make -k signoff`` was not run in one piece from a clean checkout.
