T7: the top rebuilt with the post-route balance, and its sign-off
=================================================================

T7 rebuilt the top from the checkout of commit 0b9984c with the collector's views of C7 (which C8
left unchanged), through synthesis, the floorplan with the collector's tap master, the clock tree
with the 30 um leaf re-tap, routing, the new ECO stage, the final database and GDS, and the
hand-off views. The ECO stage ran as amended in commit fb00cc6 (resized cells freed for
legalization, both corners for hold, the neighbours' nets routed again). Sign-off and flat timing
ran on the result.

Why the balance moved after routing
-----------------------------------

Run T6's routed database, with its trunk nets renamed and extracted again in a scratch session,
showed what the partial parasitics of T5 had hidden. The collectors' registers arrived well after
the top's, not before::

    estimate (placement, clock wires as M5): lag -10.6 ps slow, +12.5 ps fast
    extracted:                               lag +115.1 ps slow, +87.3 ps fast
    top register tree, mean arrival SS:      718.3 ps estimated, 617.8 ps extracted
    collector clock pins, mean arrival SS:   435.3 ps estimated, 460.5 ps extracted

A global-route estimate was no better (lag −16.0 ps slow). The clock tree stage therefore still
balances on placement estimates, and the ECO stage balances again on the extracted wires.

Clock tree and routing
----------------------

Two stages at the root of the register tree balanced the levels to −12.5 ps at SS and +8.3 ps at
FF on estimates. The 30 um limit moved 15 leaf buffers, against 42 in T5. Hold repair put 38
buffers on SRAM inputs. Global routing had no overflow, and detailed routing ended clean::

    5_cts slow: clk insertion delay 722.4 ps mean, 669.4 to 795.8 ps, skew 126.4 ps at 4805 registers
    route: global route overflow 0 (0 horizontal, 0 vertical)
    6_route after repair slow: WNS 7.8 ps, TNS 0.0 ps, worst hold slack 8.5 ps
    route: detailed route violations: 0

ECO
---

Extracted, the routed top had the collectors 145.6 ps late at SS and 99.5 ps at FF. The stage
added eight buffers at the root of the register tree, the most it allows, which it judged to
leave −26.3 ps and +24.8 ps, then put 158 delay cells on hold endpoints and routed 1,290 nets
again with no violation::

    6_eco: 8 balance stages, collector registers -26.3 ps slow, 24.8 ps fast after the top's
    6_eco: 158 delay cells inserted
    6_eco: detailed route violations: 0

The prediction was wrong. The ECO database, extracted again, has the collectors 132.9 ps early at
SS and 22.5 ps early at FF. The stages came out at about 32 ps each at SS where the session had
24, and moving the register tree off the clk net made the trunk 25 ps faster. Both effects are on
nets whose parasitics the session kept from before the edit, so a balance judged in the same
session as the edit cannot be trusted. The stage has to be judged again on a new extraction,
and repeated, which has not been done.

Sign-off
--------

``signoff run signoff/blustery_det.toml --record`` ran on six jobs. The pending list of T5 was in
force, so every check that now passes but still had a row failed on that row alone, and the
verdict was SIGNOFF FAIL.

.. list-table:: Table 1: Top sign-off by check (T7)
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants, grid, placement, macros, corners,
       constrained, exceptions, sdc
     - pass
   * - structure, equiv, rtl, gatesim, lvs, power, crossings, parasitics
     - pass, but for the T5 row still on the pending list
   * - slack
     - open: setup −57.0 ps at SS (54 endpoints, sample ports into the collectors), hold
       −107.3 ps at SS (627), −55.3 ps at TT, −31.7 ps at FF
   * - clocks
     - open: clock pin slew up to 254.5 ps at TT (limit 60) on 285 of 4,898 pins; port register
       skew 50.07 ps (limit 50), one register. The slow pins sit on the leaf nets that the SRAM
       clock buffers were hung on, up to 100 um away: ``clknet_8_174__leaf_clk_regs``, which
       carries the haze SRAM's buffer, gives 254 ps at its 25 registers (SS, the project's own
       extraction), and the repair buffers ``wire6047`` and ``wire6048`` on such nets account for
       60 more pins.
   * - electrical
     - open: 11 pins over the slew limit at SS, worst 714 ps at
       ``u_reg_bridge/bus[0].address[10]$_DFF_P_/D``; one over the capacitance limit
       (``wire9553/Y``, 34.9 fF against 23.0). ``wire9553`` is an HB1xp67 that the ECO's
       ``repair_design`` inserted, because the ECO session barred no cells (fixed in commit
       4193461, not run). Six input pins of the reset synchronizers' gates (375 to 381 ps) and
       two outputs in the register bridge (321 and 331 ps) are not yet explained.
   * - ir
     - open: VDD drops 3.42% (limit 2%), 23.9 mV at the haze SRAM in the south-east corner;
       VSS passes
   * - routing, drc
     - pass, but for the T5 rows still on the pending list: no router marker, and no DRC marker
       of a judged rule on the 389 of 1,944 windows that the deck ran on

A second run on the same databases, with the pending list rewritten for T7, ended in SIGNOFF OPEN
with 25 checks passed and ``ir``, ``slack``, ``clocks`` and ``electrical`` open, each with the
figure above. It gives 177 mW for the top with the four collectors, 807 ps of mean clock latency
and 124 ps of register skew at SS.

The lvs check now passes: the tap master is the same at both levels, and the east pins are clear of
the grid. The gate-level runs, equivalence, the RTL and structure checks, crossings and power ran
for the first time on the top, and pass.

Flat timing
-----------

``scripts/flat_timing`` read both final netlists and sign-off's SPEFs. All four sessions fail on
hold across the collector boundary, and the mean arrivals differ by 116.7 ps at SS::

    flat_timing: func SS clock arrival collectors mean 690.56 min 667.00 max 723.81 over 29760 registers
    flat_timing: func SS clock arrival top mean 807.26 min 744.09 max 868.28 over 4805 registers
    flat_timing: func SS setup WNS 10.05 ps, hold WNS -118.68 ps, ... 813 violating endpoints: failed
    flat_timing: func FF setup WNS 239.68 ps, hold WNS -36.56 ps, ... 477 violating endpoints: failed

The worst boundary paths are the haze words (−118.7 ps at SS), the flags (−112.3 ps) and the
configuration bus (−109.1 ps).

Own checks
----------

.. list-table:: Table 2: The project's checks on the routed databases (T7 and C8)
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_top_floorplan build/blustery_det final``
     - 176 passed, 0 failed; every damaged copy rejected
   * - ``scripts/top_scan_shift``
     - 29 passed, 0 failed: all 28 chains flushed through the four collectors; the broken chains
       rejected
   * - ``scripts/check_floorplan build/collector final``
     - 32 passed, 0 failed; every damaged copy rejected
   * - ``scripts/scan_shift`` on the routed collector
     - 7 passed, 0 failed; the broken chain rejected
   * - ``scripts/flat_timing``
     - 0 passed, 4 failed, as above
   * - ``scripts/collector_assertions``
     - 8 passed, 0 failed

What follows
------------

The balance has to be measured on a fresh extraction after each ECO round, and the round
repeated until the two levels meet. A scratch session took four of the eight stages out of T7's
ECO database and routed it again (not a stage of the flow, and not signed off). Extracted by the
flow's own rules, it has the collectors 49.1 ps early at SS and 16.0 ps late at FF, with hold at
−23.5 ps at SS and +1.7 ps at FF, and setup at −13.4 ps at SS. A stage that came out moved the lag
by about 21 ps at SS and 10 ps at FF, less than one that went in had, so each round must be
judged on its own extraction. The SRAM
clock buffers must hang on nets near them, at the cost of a smaller lead and more hold buffers on
the SRAM inputs, and the drop at the haze SRAM needs the grid near the east edge looked at. None
of this has been run.
