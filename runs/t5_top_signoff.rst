T5: the top's first sign-off and flat timing
============================================

``signoff run signoff/blustery_det.toml --record`` ran on the routed top of T5 and ended in
SIGNOFF FAIL, with 15 checks passed, in 58 minutes on six jobs. The database came from commit
7d55cd2 and the constraints from 6990124, whose only change for the top is 10 ps of budget on
the functional-mode scan ports. The collector's own run (C6) stood for the hardened block. The project's own checks ran on the same databases.

Sign-off
--------

.. list-table:: Table 1: Top sign-off by check (T5)
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants
     - pass (bench 16 of 16, coverage and mutants at the top)
   * - placement, grid, macros, corners, constrained, exceptions, sdc
     - pass
   * - gatesim
     - fail: the final netlist does not build, because a trunk buffer and its output net share
       the name ``clock_delay_0``; every synthesized-netlist run stops at the first clock edge on
       the collector's flag-latency assertion
   * - slack
     - fail: hold −45.4 ps at FF (430 endpoints), −36.0 ps at TT, −25.4 ps at SS; setup met
   * - clocks
     - fail: clock pin slew up to 287.2 ps at TT (limit 60) on 322 pins; port register skew
       53.4 ps (limit 50)
   * - electrical
     - fail: 3 pins up to 323.9 ps of slew at SS (limit 320)
   * - parasitics
     - fail: 22 trunk nets with partial parasitics
   * - lvs
     - fail: VDD shorted to three east pins; 1,568 n-wells without a tap in the collectors' area
   * - routing
     - fail: 30 router markers, 10 shorts and 20 M4 spacing, between VDD and the east pins
   * - drc
     - fail: 60 markers on M4 (``M4.AUX.3``, ``M4.S.1``) at the east pins; 167,346 markers of the
       kinds that stock blocks also have, not judged
   * - equiv, rtl, structure, crossings, power, ir
     - could not run: yosys stops on the final netlist's shared name ``clock_delay_0``
   * - levels, goals
     - pass (the collector's passing run stands for the hardened block)

The hold misses are on paths from the collectors' outputs (``det_excess``, ``haze_data``) into
the top's registers beside them::

    fail hold/func/FF: -0.045433 ns (at least 0), u_collector0/det_excess[13] to
      reducer[0].u_flag_reducer/excess_in[13]$_DFF_P_/D; 430 of 10534 endpoints miss

The clock tree stage balanced the collectors against the top's registers to 1.7 ps at the slow
corner and 17.9 ps at the fast one, on placement estimates with the clock wires taken as M5.
Routed and extracted, the trunk is faster than that estimate, and the collectors' registers
arrive before the top's, so paths out of them race the top's capture edge.

The slew misses come from the leaf re-tap of the clock tree stage: it moved leaf buffers to nets
whose drivers lie far away, which the estimate scored well and the routed wires do not. The
gate-level build and the parasitics misses come from the shared net names, which commit 82eac45
removed. The short comes from the grid's last M5 strap pair at the die's east edge, which commit
6990124 removed. The wells without taps lie inside the collectors' area and are not explained
yet; the collector's own sign-off found none.

Flat timing
-----------

``scripts/flat_timing`` read the top's and the collector's final netlists and sign-off SPEFs, with
one ``read_spef -path`` for each collector, at SS and FF in both modes. All four sessions fail,
on the same paths::

    flat_timing: func SS setup WNS 31.24 ps, hold WNS -52.02 ps, 211 violating endpoints: failed
    flat_timing: func FF setup WNS 239.34 ps, hold WNS -60.28 ps, 684 violating endpoints: failed
    flat_timing: func FF clock arrival collectors mean 268.57 min 245.96 max 305.78 over 29760 registers
    flat_timing: func FF clock arrival top mean 323.15 min 282.93 max 395.27 over 4805 registers

Across the boundary the worst hold paths are the flags (−60.3 ps), the haze words (−58.8 ps)
and the configuration bus (−53.2 ps) at FF; the mean clock arrivals of the two levels differ by
64.2 ps at SS and 54.6 ps at FF, against the 50 ps that the check allows. Setup across the levels
is met, with 31.2 ps at SS. The worst misses are all on paths where the two trees meet, which
agrees with the top's own sign-off.

Own checks
----------

.. list-table:: Table 2: The project's checks on the routed databases (T5 and C6)
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_top_floorplan build/blustery_det final``
     - 176 passed, 0 failed: keep-out free of cells and metal, pins by side, SLVT 15.5%, chains
   * - ``scripts/check_top_floorplan_final_fails``
     - all 10 damaged copies rejected
   * - ``scripts/check_floorplan build/collector final``
     - 32 passed, 0 failed; the damaged copies rejected
   * - ``scripts/top_scan_shift``
     - 29 passed, 0 failed: all 28 chains flushed through the four collectors
   * - ``scripts/scan_shift`` on the routed collector
     - 7 passed, 0 failed; a broken chain rejected
   * - ``scripts/flat_timing``
     - 0 passed, 4 failed, as above
   * - ``scripts/flat_timing_fails``
     - both damaged inputs rejected: the clock shortened to 500 ps (setup −468.8 ps at SS) and
       a missing SPEF

What follows
------------

The next top run takes the fixes above from a clean build. The clock tree stage must judge the
balance on routed clock wires, or estimate the trunk on the layers that it is routed on, and the
leaf re-tap must stop trading slew for arrival. The collector's flag-latency assertion needs a
guard for the cycles before its reset has acted, which is an RTL change with this failing run as
its reason.
