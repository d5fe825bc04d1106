T12: delay cells on the collectors' sample inputs
=================================================

T11's flat timing missed hold at FF by 1.20 ps on 16 sample inputs of the collectors, while each
level passed alone. T12 adds one stage to the top's flow, ``6_samples``, after the converged ECO
rounds and before the final database, and signs the top off again on its result. Everything up to
the rounds is T11's database, reused by its content stamps (``build/blustery_det/6_eco.odb``).

Cause
-----

A sample input's hold budget counts from the mean clock arrival at the collector's registers, as
the timing view presents it, so the top sees the collector pin as a register input with a hold
requirement. Flat timing counts the same budget from one reference register's early arrival and
checks it against the capturing register's late arrival, with no reconvergence credit for the
40 ps of early and late derate on the tree that both share (T11 record, section Flat timing).

A probe set the two analyses side by side for every sample pin on T11's final database: the top
alone with the fast corner only, and a flat session on the sign-off netlists and parasitics with
the same constraints. Flat timing reads each pin 10.0 to 15.1 ps worse than the top does (median
12.5 ps, 187 pins with flat hold under 30 ps):

.. code-block:: text

   gap min 10.00   u_collector0/smp_data[37]   flat  29.87   top 39.87
   gap max 15.06   u_collector3/smp_data[4]    flat  11.11   top 26.17
   worst           u_collector3/smp_data[52]   flat  -1.20   top 11.28   (smp_data[244])

The top's own hold repair stops at 10 ps, so any sample pin left between 10 and about 13 ps at
the top fails flat.

Fix
---

The new stage (``flow/blustery_det/sample_hold.tcl``) holds every collector sample pin to 25 ps of
hold at the top, which leaves 10 ps in flat timing at the widest gap seen. It extracts its input
in a session of its own, reads both corners, and puts one HB4xp67 (about 30 ps at FF, 80 ps at SS)
in front of each sample pin under 25 ps, provided its setup slack keeps 20 ps after the cell. It
then legalizes the new cells with a site free on each side, routes their nets and the nets of the
cells beside them, extracts the result, and fails unless every sample pin meets both margins.

A trial of the check on T11's database first read 134 pins short and a worst hold of −1.97 ps at
FF. The constraints had been read before the parasitics, so the port budgets counted from the
registers' arrivals without wires. Read after the parasitics, the same session gives 88 pins
short and +9.4 ps for the worst hold at FF, as sign-off does. The ECO rounds print their first
figures in that stale order too (T11's check round: −2.0 ps at FF), and read the constraints
again before they choose any cell, so their edits are unaffected. The T11 record put that
difference down to the two corners in one session, which this trial does not bear out.

.. code-block:: text

   6_samples edit: 272 sample pins, hold 10.37 to 49.95 ps, setup 157.63 to 269.45 ps, 88 below 25 ps of hold
   6_samples: 88 delay cells inserted
   6_samples: 88 cells added, 264 nets to route again
   6_samples: detailed route violations: 0
   6_samples check: 272 sample pins, hold 25.22 to 55.24 ps, setup 104.33 to 233.77 ps, 0 below 25 ps of hold
   6_samples check: every sample pin has 25.0 ps of hold and 20.0 ps of setup

The detailed route took 36.4 minutes on 12 threads (peak 24.3 GB) and left no violation. The top
has 25,008 cells without taps and fill (T11: 24,920), 15.7% of them SLVT. The stage came in
commit 5d94793, and took 1 hour 30 minutes, of which about 40 minutes were spent waiting for the
routing lock while the late change's first round routed.

The stage's routing steps repeat those of ``flow/blustery_det/eco.tcl``. Sharing them would
change that script's content and so rerun the closed top's three ECO rounds (about 2 hours
40 minutes) for the same result, so the copy stays until ``eco.tcl`` changes for another
reason.

Sign-off
--------

``signoff run signoff/blustery_det.toml --record -j 10`` on T12's final database took 1 h 33 min
and signs the top off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2482 s
   PASS  electrical   13 of 13 items passed, 2480 s
   PASS  clocks       16 of 16 items passed, 4476 s
   PASS  ir           2 of 2 items passed, 4857 s
   PASS  routing      6 of 6 items passed, 5588 s
   SIGNOFF PASS blustery_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Table 1: The top's sign-off, T11 and T12
   :header-rows: 1

   * - Figure
     - T11
     - T12
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, worst corner and mode
     - +14.97 ps at SS
     - +14.92 ps at SS (``dma_ready`` to ``u_stream_merge/skid_data[31]``)
   * - Hold, worst corner and mode
     - +9.39 ps at FF
     - +9.35 ps at FF (``u_reg_bridge/register_data[11]`` to ``bus[3].data[11]``)
   * - Register clock pin slew at TT
     - 40.74 ps
     - 40.74 ps, none over 60 ps
   * - Port register skew (``clk``)
     - 31.4 ps at FF
     - 31.5 ps
   * - Worst data slew
     - 316.9 ps at SS
     - 316.9 ps at SS (``u_reg_bridge/place6108/A``)
   * - Static IR drop
     - VDD 1.19%, VSS 0.96%
     - VDD 1.19% (8.35 mV at the haze SRAM), VSS 0.96%
   * - Mean ``clk`` arrival at the top's registers
     - 587.0 ps at SS, 389.7 ps at FF
     - 586.9 ps at SS, 460.8 ps at TT, 389.7 ps at FF
   * - Power
     - 175.26 mW
     - 175.28 mW
   * - Cell area, wire length
     - 3,883.1 um2, 382,022 um
     - 3,892.1 um2, 382,070 um

The figures were written to ``runs/signoff.csv``. The mutation run kept the same survivor as T11,
the reset of the stream's skid register, which the README lists.

The floorplan check on the final database passes 176 of 176 and rejects every damaged copy, and
the scan shift through all 28 chains passes 29 of 29 (2,215 s of simulation).

Flat timing
-----------

``scripts/flat_timing`` on the two sign-off runs' netlists and parasitics (the collector's from
T11, the top's from T12) passes in all four sessions:

.. code-block:: text

   flat_timing: func SS setup WNS 14.25 ps, hold WNS 10.31 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 231.06 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.31 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.21 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed

.. list-table:: Table 2: Boundary groups in flat timing, T11 and T12 (``func``, ps)
   :header-rows: 1

   * - Group
     - T11 setup (SS)
     - T11 hold (FF)
     - T12 setup (SS)
     - T12 hold (FF)
   * - Samples
     - +141.31
     - −1.20
     - +77.18
     - +11.47
   * - Flags
     - +707.03
     - +5.51
     - +707.02
     - +5.51
   * - Bins
     - +457.55
     - +80.07
     - +457.55
     - +80.07
   * - Configuration
     - +485.73
     - +20.42
     - +485.73
     - +20.42
   * - Haze
     - +708.30
     - +5.85
     - +708.30
     - +5.85

The samples group now holds 11.47 ps at FF (``smp_data[196]`` into collector 3) and keeps 77.18 ps
of setup at SS after the 80 ps that each delay cell adds there. The worst hold path of the whole
design at FF, +2.71 ps, lies inside collector 0 (a scan link between two ``line_sample``
registers), against +2.7 ps for the worst hold path in the collector's own sign-off. The levels'
mean clock arrivals are 1.88 ps apart at SS and 2.62 ps at FF. ``scripts/flat_timing_fails`` ran
again on its damaged inputs.
