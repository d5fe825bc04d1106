T9: the top's tree on the collector's wire model, and an ECO that routes
========================================================================

T9 rebuilt the top from its clock tree on, on T8's placement (the netlist and placement did not
change), to close what T8's sign-off left open. Its inputs are the collector's views of C8.

Causes and fixes
----------------

Three causes were found in T8's reports, and each fix went into T9 before it ran.

- **Clock tree wire model.** The top built its trees with the platform's clock wire model, nearly
  three times as resistive as M5, and only estimated them on M5 afterwards, while the collector
  builds its tree on M5 with sink clustering. Trials of the clock tree stage alone on T8's
  placement (commit df9f742) gave these register spreads (midway arrivals, all 4,805 registers):

  .. list-table:: Table 1: Clock tree trials on T8's placement
     :header-rows: 1

     * - Setting
       - Skew at SS
       - Skew at FF
     * - Platform wire model (T8)
       - 71.8 ps
       - 76.7 ps
     * - M5 wire model
       - 63.8 ps
       - 70.8 ps
     * - M5 wire model and sink clustering (T9)
       - 61.9 ps
       - 64.4 ps

  With clustering, the tree offered column 3's root net, which is kept from change, to an SRAM
  feed, and the stage stopped on ODB-0373. The feeds now pass over such nets.

- **ECO route.** T8's ECO stopped on DRT-1231 at one scan enable pin in both tries. The stage now
  keeps the router's log, reads each pin that DRT-1231 names, moves the added cells within 3 um
  two sites clear, takes up the nets of that cell and its neighbours and routes again, at most
  three times, before the full reroute. In T9 the router never stopped, so this path did not run.

- **Data slew on extracted wires.** The eight slew misses of T8's sign-off (worst 403.6 ps into
  ``u_reg_bridge/bus[0].data[5]``, on 44.5 fF of wire that the global route had estimated far
  shorter) were out of reach of a repair on placement estimates, which found one of them. Each
  load pin over the limit on the extracted wires now gets a BUFx4f halfway along the wire from its
  driver.

The run
-------

.. list-table:: Table 2: T9 by stage (``build/blustery_det``)
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Other
   * - Clock tree, after repair
     - +10.8 ps
     - +7.6 ps
     - skew 67.4 ps at SS (T8 76.5 ps), insertion 628.1 ps mean; every root within 5.9 ps of
       its collector on estimates but column 3, 18.1 ps late at SS; SRAM leads 40.6 to 44.5 ps at FF, no hold
       buffer on an SRAM input
   * - Route, after repair at global route
     - +10.5 ps
     - +6.6 ps
     - detailed route 42 min, peak 20.7 GB, 0 violations
   * - ECO round 1, extracted
     - +31.5 ps
     - −5.6 ps
     - worst root lag 8.6 ps; 311 delay cells and 7 slew buffers, routed again with 0
       violations (42 min, peak 21.8 GB)
   * - ECO round 2, extracted
     - +11.9 ps
     - +7.6 ps
     - 36 delay cells
   * - ECO round 3, extracted
     - +11.1 ps
     - +9.3 ps
     - 5 delay cells

The ECO rounds left every one of the eight roots within 9.1 ps of its collector's port registers
on extracted wires, and the four collector clock pins within 5.8 ps at SS (361.1 to 366.9 ps).

The ECO's last check round wrote its verdict (every root within 9.0 ps) and then failed its make
rule, because a ``return`` at the top of the script is an error in openroad (fixed in commit
deb969b). The loop would have copied round 3's database to ``6_eco.odb``, and that copy was made
by hand, so that ``final.odb`` and the GDS were written from it by make.

Sign-off and the project's own checks
-------------------------------------

``signoff run signoff/blustery_det.toml --record`` on T9's final database, with C8 signed off
again on the current RTL (commit a5d40b3), gave:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 178 s
   FAIL  slack        36 of 37 items passed, 1683 s
           fail pending/*: nothing fails under the pending row blustery_det:slack: remove the row
   FAIL  electrical   13 of 14 items passed, 1683 s
           fail pending/*: nothing fails under the pending row blustery_det:electrical: remove the row
   OPEN  clocks       14 of 16 items passed, 2751 s
           fail slew/func/TT: 78.97 ps (at most 60), reducer[0].u_flag_reducer/lane_pair[1].pair_peak_q[3]$_DFF_P_/CLK; 33 of 4898 pins over

The two FAIL lines only ask for their pending rows to be removed, which was done. Flat timing
(``scripts/flat_timing`` on the sign-off run's netlists and SPEFs) passes in all four sessions:

.. code-block:: text

   flat_timing: func SS setup WNS 13.25 ps, hold WNS 12.16 ps, ... 0 violating endpoints: passed
   flat_timing: func FF setup WNS 228.09 ps, hold WNS 0.50 ps, ... 0 violating endpoints: passed
   flat_timing: func FF boundary flags hold path clock 362.74 launch, 419.50 capture, about 304.50 common, 173.24 non-common
   flat_timing: func FF clock arrival difference 5.02
   flat_timing: 4 passed, 0 failed

The worst boundary hold paths at FF have about 170 to 183 ps of non-common clock delay (the
collector's inner tree on one side and the top's local tree on the other) under about 303 to
310 ps of common trunk. The levels' mean arrivals are 4.7 ps apart at SS and 5.0 ps at FF (T8:
10.5 ps at SS). The top floorplan check on the final database passes 176 of 176 and rejects
every damaged copy, and the scan shift through all 28 chains passes 29 of 29 and rejects the
broken chains.

.. list-table:: Table 3: Sign-off by class, T8 (no ECO round) against T9
   :header-rows: 1

   * - Class
     - T8
     - T9
   * - Setup (worst corner)
     - +31.2 ps
     - +18.0 ps at SS
   * - Hold
     - −15.0 ps at FF on 5 endpoints (``dma_ready``)
     - +9.8 ps at FF
   * - Data slew
     - 8 pins over at SS, worst 403.6 ps
     - none over
   * - Port register skew
     - 53.8 ps at FF against 50 ps
     - within 50 ps at every corner
   * - Clock pin slew at TT
     - 75.9 ps on 35 pins
     - 78.97 ps on 33 pins
   * - Gate-level runs
     - stop from seed 3 (R29)
     - 24 of 24 pass
   * - Flat timing
     - FF fails, hold −9.1 ps
     - 4 of 4 sessions pass, hold +0.50 ps at FF

Clock pin slew
--------------

The 33 pins over the 60 ps limit at TT are registers of ``reducer[0]`` on the column 0 tree. The
worst hangs on the leaf net of ``clkbuf_4_1__f_column_clock_0_regs``: the buffer's output slew is
10.0 ps, but its nine sinks lie far apart, and the wire to this one adds 21.8 ps of delay and
brings the slew to 73.3 ps at SS. The leaf clusters are wide. A smaller cluster was tried in
the clock tree stage alone on T8's placement, reading the worst register clock pin slew at SS on
placement estimates: a 20 um cluster diameter raised it by 87% (skew 117.1 ps), and a 20 um
diameter with ten sinks a cluster by 22% (skew 61.0 ps), both against the clustering of T9. Neither
is adopted, and the class stays open. The next step is to trace the routed leaf wires of
``reducer[0]``, whose estimate and extraction differ.

The run ended:

.. code-block:: text

   SIGNOFF FAIL blustery_det (not signed off): 25 passed; failed: drc, slack, electrical, record; open: clocks

In ``drc``, ``slack``, ``electrical`` and ``record`` the only failing item is the pending row
that nothing fails under any more, so those four rows are removed and ``clocks`` is the one class
of the top that stays open. The deck ran on 389 of the die's 1,944 windows, as sign-off draws
them, and found nothing outside the 21 rules that stock blocks break too; ``lvs``, ``levels`` and
``goals`` pass. The worst setup slack is +18.0 ps at SS (``dma_ready`` into the stream's skid
register) and the worst hold slack +9.8 ps at FF, and the record wrote T9's figures to
``runs/signoff.csv``. ``make -k signoff`` has not been run from a clean checkout, and the top with
the ECO'd collector has not been built.
