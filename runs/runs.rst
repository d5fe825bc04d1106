Blustery-DET runs
=================

Each row is one run of the flow that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode with 30 ps setup and 10 ps hold uncertainty and
5% derates. Until the clock tree is built, clocks are ideal and parasitics are estimated from
placement. Area is standard-cell area without SRAMs unless the row says otherwise. A dash means
that the stage does not give the figure. Each run has a record beside this table.

.. list-table:: Table 1: Runs
   :header-rows: 1

   * - Run
     - Level and commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - C1 guard depth
     - collector, 5c7521c
     - quick mapping (Yosys, RVT)
     - ―
     - ―
     - ―
     - ―
     - ―
     - 35,454 at G = 16, 37,082 at G = 32, 38,557 at G = 48
   * - C2 synthesis
     - collector, 0d29b74
     - ORFS synthesis at WC
     - ―
     - ―
     - ―
     - ―
     - ―
     - 57,009 cells, 12,439 um2 with SRAMs
   * - C3 placement
     - collector, 0d29b74
     - detailed placement with six stitched chains
     - +56.3
     - 0
     - +8.6
     - ―
     - ―
     - 55,320 cells, 191.6 x 124 um, 56% utilization
   * - T1 placement
     - top, 3cbbb42
     - detailed placement
     - −347.6
     - −15,012.8
     - +6.0
     - ―
     - ―
     - 21,607 cells
   * - T2 placement
     - top, 7e9fb52
     - detailed placement, channel global route
     - +100.4
     - 0
     - +5.4
     - none (worst channel tile 94.3%)
     - ―
     - 21,109 cells, 805.2 x 230.9 um die
   * - T3 placement
     - top, be77c47
     - detailed placement with four stitched top chains
     - +140.4
     - 0
     - +10.4
     - ―
     - ―
     - 20,824 cells, SLVT 18.4%
   * - C4 clock tree
     - collector, be77c47
     - clock tree, setup and hold repair at SS and FF
     - +37.4 (SS)
     - 0
     - +5.5 (FF)
     - ―
     - ―
     - 58,234 cells, 1,952 hold buffers, none on SRAM inputs
   * - C5 routing
     - collector, be77c47
     - detailed route, stopped at fill
     - ―
     - ―
     - ―
     - 0
     - 4
     - 430,017 um of global route
   * - C6 sign-off
     - collector, 571b084
     - GDS after a hold ECO; ``signoff run`` gives SIGNOFF PASS
     - +25.0 (extracted, worst corner)
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 58,576 cells, 57.5% utilization, IR drop 0.69%
   * - T4 clock trees
     - top, 2483ffa
     - clock tree trials; first routing stopped (DRT-0255)
     - −190.6 to +8.7
     - ―
     - −43.6 (FF)
     - 0
     - ―
     - register spread 112 to 320 ps at SS
   * - T5 routing
     - top, 7d55cd2
     - detailed route, 30 markers at the east pins
     - +2.9 (global route)
     - 0
     - −43.9 (FF, global route)
     - 0
     - 30
     - 24,565 cells after the tree, SLVT 15.7%
   * - T6 routing
     - top, 82eac45
     - detailed route stopped by hand at 30 markers (recorded with T5)
     - +4.8 (clock tree)
     - 0
     - −17.9 (FF, clock tree)
     - 0
     - 30
     - 24,259 cells after the tree
   * - T5 sign-off
     - top, 7d55cd2
     - ``signoff run`` on the routed top; flat timing
     - met (sign-off); +31.2 (flat, SS)
     - 0
     - −45.4 (FF, sign-off); −60.3 (FF, flat)
     - 0
     - 30
     - 24,884 cells routed, SLVT 15.5%

   * - C7 rebuild
     - collector, dfc2477
     - GDS after the assertion guard; ``signoff run`` gives SIGNOFF FAIL on slew
     - +22.7 (extracted, worst corner)
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 58,580 cells; 8 pins over the slew limit, worst 351 ps
   * - C8 sign-off
     - collector, b348fdd
     - GDS after a hold and slew ECO; ``signoff run`` gives SIGNOFF PASS
     - +22.7 (extracted, worst corner)
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 58,580 cells, 57.5% utilization, IR drop 0.61%
   * - T7 rebuild
     - top, 0b9984c and fb00cc6
     - GDS after the post-route balance and hold ECO; hand-off views
     - +7.8 (global route); +55.4 (ECO's own estimate)
     - 0
     - +8.5 (SS, global route)
     - 0
     - 0
     - 24,946 cells routed, SLVT 15.6%
   * - T7 sign-off
     - top, fb00cc6
     - ``signoff run`` on the routed top (SIGNOFF OPEN, 25 passed); flat timing
     - −57.0 (sign-off, SS); +10.1 (flat, SS)
     - ―
     - −107.3 (SS, sign-off); −118.7 (SS, flat)
     - 0
     - 0
     - lvs, gatesim, equivalence, crossings and power pass
   * - T8 trial
     - top, 2a9cbfb (scratch build on T7's grid)
     - clock tree with taps and chains, route, one ECO round on extracted wires (stopped)
     - +0.5 (extracted, before the round)
     - 0
     - −6.0 (FF, extracted)
     - 0
     - 0
     - every root within 17.0 ps of its collector extracted; collector pins 21.3 ps apart
   * - T8
     - top, f6cc302 and 1c50282
     - clock tree, route and ECO rounds on the new grid and reset tree
     - +16.3 (clock tree, estimate); +35.1 (extracted)
     - 0
     - +10.3 (SS, estimate); −18.7 (FF, extracted, before the ECO)
     - 0
     - 0 (route)
     - every root within 14.2 ps of its collector extracted; skew 76.5 ps, insertion 619 ps
   * - T8 sign-off
     - top, 1c50282 (routed database, no ECO round)
     - ``signoff run`` (SIGNOFF FAIL, 23 passed; gatesim, drc, record failed; slack, clocks,
       electrical open); flat timing
     - +31.2 (sign-off); +20.2 (flat, SS)
     - 0
     - −15.0 (FF, sign-off, 5 endpoints); +9.2 (SS, flat), −9.1 (FF, flat)
     - 0
     - 4 (M6.W.3)
     - IR 1.20% VDD, 0.96% VSS; levels' mean arrivals 10.5 ps apart at SS
   * - C8 sign-off again
     - collector, a5d40b3
     - ``signoff run`` on C8's database with the assertion change; SIGNOFF PASS
     - +22.7 (extracted, worst corner)
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - every figure as C8's; the netlist did not change
   * - T9
     - top, df9f742 to deb969b
     - clock tree on M5's wire model with clustering, route, three ECO rounds
     - +10.8 (clock tree); +11.1 (extracted, round 3)
     - 0
     - +9.3 (FF, extracted, round 3)
     - 0
     - 0 (route and each ECO round)
     - skew 67.4 ps at SS on estimates; every root within 9.0 ps of its collector extracted
   * - T9 sign-off
     - top, deb969b
     - ``signoff run`` (clocks open on clock pin slew, the rest passes); flat timing
     - +18.0 (sign-off, SS); +13.25 (flat, SS)
     - 0
     - +9.8 (sign-off, FF); +0.50 (flat, FF)
     - 0
     - 0 (389 windows)
     - clock pin slew 78.97 ps at TT on 33 pins; levels' mean arrivals 5.0 ps apart at FF
   * - T10
     - top, 032c98a
     - clock tree with mended leaf nets, route, three ECO rounds and the check; sign-off cut off
     - +8.6 (clock tree); +37.8 (extracted, check)
     - 0
     - −2.0 (FF, extracted line, budgets without wires); +4.5 (FF alone)
     - 0
     - 0 (route and each ECO round)
     - worst register clock pin slew 42.9 ps on estimates; no verdict, the machine was shut down
   * - C8 rebuilt (T11)
     - collector, 8883a53
     - clean checkout to GDS and ``signoff run``; SIGNOFF PASS
     - +18.5 (ECO stage); +22.7 (sign-off, worst corner)
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - every figure as C8's; detailed route 49.6 min, peak 21.6 GB
   * - T11
     - top, 8883a53
     - clean checkout: clock tree, route on 12 threads, three ECO rounds and the check; final, GDS
       and ``signoff run``; SIGNOFF PASS
     - +8.6 (clock tree); +37.8 (extracted, check); +14.97 (sign-off, SS)
     - 0
     - −2.0 (FF, extracted line, budgets without wires); +9.39 (sign-off, FF)
     - 0
     - 0 (route and each ECO round); sign-off's ``drc`` passes
     - every stage as T10's; clock pin slew 40.74 ps at TT, none over 60 ps
   * - T12
     - top, 5d94793
     - T11's routed database with delay cells on the collectors' sample inputs, routed and
       checked on a fresh extraction; final, GDS and ``signoff run``; SIGNOFF PASS; flat timing
     - +14.92 (sign-off, SS); +14.25 (flat, SS)
     - 0
     - +9.35 (sign-off, FF); +2.71 (flat, FF), +11.47 on the sample inputs (flat, FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes
     - 88 delay cells, 25,008 cells; flat timing passes in all four sessions
   * - E1
     - collector ECO, 416f4a6
     - splice, placement, route and ``signoff run signoff/collector_eco.toml``; SIGNOFF FAIL
     - −61.6 (sign-off, SS)
     - ―
     - ―
     - 0
     - 0 (router)
     - 3,798 cells added; data slew 358.7 ps at FF, clock pin slew 77.09 ps at TT
   * - E2
     - collector ECO, c5371aa
     - new registers on copies of their leaf buffers; route and sign-off; SIGNOFF FAIL
     - −3.2 (sign-off, SS)
     - ―
     - +2.2 (FF, timing stage)
     - 0
     - 0 (router)
     - 3,932 cells added; data slew 338.9 ps at FF on 60 pins; clock pin slew met
   * - E3
     - collector ECO, not committed on its own
     - nets of more than 40 sinks split; route and timing stage; stopped before sign-off
     - +14.6 (extracted, SS)
     - 0
     - +2.4 (FF)
     - 0
     - 0 (router)
     - 4,096 cells added; 129 tail pins up to 421 ps behind four BUFx2 fanout buffers
   * - E4
     - collector ECO, efc9d0e
     - E3 with the new fanout buffers at BUFx6f; route and sign-off; SIGNOFF PASS
     - +15.5 (sign-off, SS)
     - 0
     - +2.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,104 cells added, 1,292 removed, 6,226 nets changed; 18.0% SLVT
   * - E5
     - top with the collector ECO, 5d94793
     - the closed top's routing re-timed with E4's views in three rounds, sample-input stage,
       final, GDS and ``signoff run``; first sign-off failed on the bench's run count only, the
       second gives SIGNOFF PASS
     - +15.3 (extracted, SS); +17.24 (sign-off, SS); +6.98 (flat, SS)
     - 0
     - +10.0 (extracted, FF); +10.02 (sign-off, FF); +2.87 (flat, FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes
     - one balance stage, 29 delay cells, 65 sample-input delay cells; ``frozen`` 5 of 5;
       flat timing passes in all four sessions; one surviving mutant (test gap)
   * - E6
     - top with the collector ECO, E5's databases
     - ``tail_resets`` gives segment 14 a tail; the ECO's chain lengths traced and read by the
       scan shift checks; ``signoff run`` again; SIGNOFF PASS
     - +17.24 (sign-off, SS)
     - 0
     - +10.02 (sign-off, FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes
     - layout unchanged; E5's survivor caught; scan shift 7 of 7 (collector), 29 of 29 (top)
   * - C9, E7
     - collector and collector ECO, a28fedb (clean checkout)
     - the collector level's targets of ``make signoff`` in one ``make -k`` from a fresh clone
       and an empty build folder, 2 h 8 min; collector SIGNOFF PASS, ECO sign-off failed on
       ``record`` only (no record in the patched copy; rules fixed)
     - +22.7 and +15.5 (sign-off, SS)
     - 0
     - +2.7 and +2.9 (sign-off, FF)
     - 0
     - 0 (router)
     - both final databases byte for byte those of T11 and E4
   * - R1
     - all four levels, b1ee58b
     - ``signoff run --release`` on the closed collector and top and on both levels of the
       late change; SIGNOFF PASS on each
     - +22.7, +14.92, +15.5, +17.24 (SS)
     - 0
     - +2.7, +9.35, +2.9, +10.02 (FF)
     - 0
     - sign-off's ``drc`` passes on each
     - ``record`` passes on each; release 1.0 not made (no clean-checkout ``make -k signoff``)
   * - T13
     - top, 057ba90
     - T11's routed database; each ECO round judges its input against the top's targets first;
       one routed round (sample-input margin folded in), final, GDS and ``signoff run``;
       SIGNOFF PASS; flat timing
     - +18.35 (extracted, SS); +17.75 (sign-off, SS); +14.70 (flat, SS)
     - 0
     - +6.46 (extracted, FF); +6.46 (sign-off, FF); +2.71 (flat, FF), +13.55 on the sample inputs
       (flat, FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes
     - 416 delay cells, 21 slew buffers, one balance stage; 24,966 cells; one detailed route after
       the first in place of four; flat timing passes in all four sessions
   * - E8
     - top with the collector ECO, 057ba90
     - T13's database re-timed with E4's views by the same rounds; one routed round, final, GDS
       and ``signoff run``; SIGNOFF PASS; flat timing
     - +14.62 (extracted, SS); +13.83 (sign-off, SS); +8.53 (flat, SS)
     - 0
     - +7.99 (extracted, FF); +7.99 (sign-off, FF); +2.87 (flat, FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes
     - one balance stage and 53 delay cells, 54 cells added; ``frozen`` 5 of 5; flat timing passes in
       all four sessions; top scan shift 29 of 29
   * - R2
     - all levels, d724574 (clean checkout)
     - ``make -k -j3 signoff`` in one piece from a fresh clone and an empty build folder,
       6 h 25 min, exit status 0; SIGNOFF PASS on all four levels; flat timing passes in all
       four sessions for the closed design and the late change; every own check passes
     - +22.7, +17.75, +15.5, +13.83 (sign-off, SS); +14.70 and +8.53 (flat, SS)
     - 0
     - +2.7, +6.46, +2.9, +7.99 (sign-off, FF); +2.71 and +2.87 (flat, FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes on each
     - collector, ECO collector and routed top byte for byte those of the per-stage builds,
       both tops' final DEF byte for byte T13's and E8's; every sign-off figure equals
       ``runs/signoff.csv``; release 1.0 is this commit
   * - R3
     - all four levels, d724574 (R2's build)
     - ``signoff run --release`` on the closed collector and top and on both levels of the
       late change; SIGNOFF PASS on each
     - +22.7, +17.75, +15.5, +13.83 (SS)
     - 0
     - +2.7, +6.46, +2.9, +7.99 (FF)
     - 0
     - sign-off's ``drc`` passes on each
     - ``record`` passes on each; the release bars of release 1.0
   * - R4
     - top, d724574 (R2's build)
     - sign-off's ``drc`` alone with seed 2, another draw of 389 of the 1,944 windows
     - ―
     - ―
     - ―
     - ―
     - ``drc`` passes: no marker outside the 21 stock rule classes
     - shares 196 windows with the first draw (measured in R5)
   * - R5
     - top, late change's top and collector, d724574 (R2's build)
     - sign-off's ``drc`` alone with further seeds: top 3 to 5, late change's top 2 to 4, collector
       2 to 5; first attempts of top seed 4 and collector seed 5 stopped on a full disk
     - ―
     - ―
     - ―
     - ―
     - ``drc`` passes on every draw: no marker outside the stock rule classes
     - distinct windows checked: top 968 to 1,039 of 1,944 (5 draws); late change's top
       846 to 901 of 1,944 (4 draws); collector 138 of 260 (5 draws)
   * - R6
     - both levels, closed and late change (R2's sign-off runs)
     - flat timing with boundary groups for the collectors' ``rst_n`` and ``scan_`` ports
     - +14.70 and +8.53 (flat, SS)
     - 0
     - +2.71 and +2.87 (flat, FF)
     - ―
     - ―
     - all four sessions pass for each; reset group hold at least +63.92 ps, scan group
       at least +56.05 ps; a further run at TT passes in both modes for each (+154.67 and
       +151.19 ps setup, +10.04 and +10.02 ps hold)
   * - R7
     - both levels, 5af93c3 (RTL mends) against the RTL of d724574
     - sign-off's ``design``, ``bench``, ``coverage`` and ``mutants``
     - ―
     - ―
     - ―
     - ―
     - ―
     - new checks for the four faults fail on release 1.0 and pass on the mended RTL;
       mutants 29 of 30 at each level (the listed survivors); no layout run
   * - R8
     - both levels, closed and late change, mended RTL (commits 03b70fc to 0dc5bb5)
     - ``make -k -j3 signoff``: collector and late change's collector signed off; the first
       top's sign-off failed on port skew (178.4 ps at SS), and the top is built again from its
       clock tree
     - +26.0 (collector), +15.1 (late change's collector)
     - 0
     - +3.0, +2.2 (FF)
     - 0
     - 0 (router); sign-off's ``drc`` passes on both collectors
     - collector 58,133 placed cells, 37.55 mW; top's first ECO round needed three stage
       repairs (legalization, DRT-1231 lookup, full reroute); first top +14.40 ps SS,
       +9.76 ps FF, 175.76 mW
   * - R9
     - both levels, closed and late change, 1accf02, from an empty build folder
     - ``make -k -j3 signoff SIGNOFF_RECORD=--record``: collector signed off again; late change's collector signed off again; top routed (overflow 0, 0 violations); stopped in the top's first ECO round, and the build folder was lost with the machine
     - +20.6 (collector)
     - 0
     - +2.9 (FF, collector)
     - 0
     - 0 (router); sign-off's ``drc`` passes on the collector
     - collector 58,133 placed cells, 37.56 mW; detailed routes 1.8 to 2.2 times as long as in R2
   * - R10
     - both levels, closed and late change, 8270238 (the sources of 1accf02), from an empty build folder
     - ``make -k -j3 signoff SIGNOFF_RECORD=--record``: collector signed off again with R9's figures; top routed (overflow 0, 0 violations) with the routing lock granted before the late change's collector's route; the top's ECO loop in its first round when this row was written
     - +20.6 (collector)
     - 0
     - +2.9 (FF, collector)
     - 0
     - 0 (router); sign-off's ``drc`` passes on the collector
     - collector 58,133 placed cells, 37.56 mW; top detailed route 90.6 min on 12 threads

The pictures in ``images/`` are written by the flow: ``collector_place.png`` by
``flow/collector/layout_image.py`` from C3 and ``collector_final.png`` by the same script from
R9, ``top_place.png`` by
``flow/blustery_det/layout_image.py`` and ``top_channel_congestion.png`` by
``flow/blustery_det/images.tcl``, both from T3, and ``top_final.png`` by the same script from T13's
final database. ``eco_changed_area.png`` is written by ``eco/changed_area.py`` from the final
database of R8's late change collector.
