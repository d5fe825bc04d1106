E1 and E2: the tail threshold ECO on the closed collector
=========================================================

Both runs start from C8's routed collector (``make eco-collector``). The patched RTL is
synthesized, its changed logic is spliced onto the flat frozen database with the registers'
names kept, the new cells are placed and repaired, and the whole block is routed again with every
frozen cell where it stands.

E1
--

E1 placed the new cells by the global placer around the locked frozen cells (commit 416f4a6) and
hung each new register on the nearest frozen leaf of its own clock tree. It added 3,798 cells,
removed 1,292 and moved one, routed to 0 violations (detailed route 2,388 s, peak 20.7 GB), and
its sign-off failed three classes:

.. code-block:: text

   FAIL  slack        setup -61.6 ps at SS, g_lane[2].u_lane/u_engine/step[4] to u_multiplier/multiplicand_q[47], 113 endpoints
   FAIL  electrical   slew at FF on 51 pins, worst 0.3587 ns at g_lane[3].u_lane/u_engine/_10271_/B
   FAIL  clocks       slew/func/TT: 77.09 ps (at most 60) on 42 of 7,768 pins

The sign-off ran in the patched copy of the sources under ``build/eco/src``, which holds no
``runs/`` folder, so its figures were not recorded in ``runs/signoff.csv``. The setup miss was
placed before the route, and the placement of commit 416f4a6 gave +11.6 ps at SS on the global
route. That placement still read 71 ps of clock pin slew on estimates, with 31 pins over 60 ps.

E2
--

The new registers loaded the frozen leaves that they were hung on, and slowed the edge of every
register on those leaves. In E2 (commit c5371aa) the 328 new registers are grouped by their
nearest leaf and a 25 µm tile, and each group gets a copy of that leaf's buffer, driven from the
same net and placed at the group's middle. The frozen leaves keep their frozen loads, and every
register keeps its depth in the tree:

.. code-block:: text

   collector_eco: 328 new registers clocked from 57 new leaf buffers
   eco after second repair slow: WNS 11.1 ps, TNS 0.0 ps, worst hold slack 8.9 ps
   eco after second repair fast: WNS 197.6 ps, TNS 0.0 ps, worst hold slack 6.3 ps
   collector_eco: worst register clock pin slew 64.4 ps at g_lane[3].u_lane/u_engine/u_map/u_ram/clk, 4 of 7772 pins over 60 ps
   collector_eco: cells added 3932, removed 1292, resized 13, moved 1; nets changed 5939
   Global route overflow: 0 (0 horizontal, 0 vertical)

.. list-table:: Table 1: The collector ECO on the global route (estimates, both corners)
   :header-rows: 1

   * - Figure
     - Placement of 416f4a6
     - E2
   * - Setup at SS
     - +11.6 ps
     - +11.1 ps
   * - Hold at FF
     - +6.3 ps
     - +6.3 ps
   * - Worst register clock pin slew
     - 71 ps, 31 pins over 60 ps
     - 64.4 ps, 4 pins over 60 ps
   * - Cells added
     - 3,798 (E1)
     - 3,932

The slews are read at SS, where they are larger than at TT, sign-off's corner for this limit.

E2's first detailed route was started beside the top's third ECO round of T11, without the
routing lock, and was stopped after 40 minutes by a watchdog when the memory available fell to
1.25 GB: the top's router on 12 threads held 27.6 GB, and the two routers together do not fit in
the machine's 47 GB. It was routed again on its own later, to 0 violations.

E2's sign-off
-------------

After the route, the flavour swaps of the timing stage left setup at -3.2 ps on the extracted
wires (``eco final slow: WNS -3.2 ps``), and ``signoff run signoff/collector_eco.toml`` failed two
classes. The clock pin slew of E1 is gone: ``clocks`` passes with the new leaf buffers.

.. code-block:: text

   FAIL  electrical   slew/func/FF: 60 pins over; worst g_lane[3].u_lane/u_engine/_10280_/B 0.3389 ns (at most 0.32)
                      slew/func/SS: 21 pins over; worst g_lane[3].u_lane/u_engine/eco_tail_06155/B1 0.3329 ns
   FAIL  slack        setup/func/SS: -0.003247 ns, g_lane[2].u_lane/u_engine/step[4]$_SDFF_PP0_/QN to
                      g_lane[2].u_lane/u_engine/u_multiplier/multiplicand_q[47]$_DFFE_PP_/D; 4 of 16101 endpoints miss
   PASS  clocks       10 of 10 items passed
   PASS  frozen       4 of 4 items passed

Every other class passed. Every slew miss lies on a net of many sinks, whose far pins see the
wire's resistance. Read on sign-off's FF parasitics:

.. list-table:: Table 2: The slowest data nets of E2 at FF
   :header-rows: 1

   * - Net
     - Driver
     - Sinks
     - Slowest sink
   * - ``g_lane[3].u_lane/u_engine/net4162``
     - ``place4162`` (BUFx10, SLVT)
     - 83
     - 338.9 ps (C8: 301.1 ps)
   * - ``g_lane[0].u_lane/u_engine/net4046``
     - ``place4046`` (BUFx10, SLVT)
     - 93
     - 326.7 ps
   * - ``g_lane[1].u_lane/u_engine/u_divider/net2754``
     - ``place2754`` (BUFx10, SLVT)
     - 81
     - 286.6 ps
   * - ``eco_tail_net2866`` (lane 3)
     - ``eco_tail_05931`` (BUFx2, SLVT)
     - 50
     - 257.7 ps

The first net was already 19 ps from the limit in C8, and routing every wire again made it
worse. The driver's own edge is 14 ps, so a stronger driver does not help. No net of 40 sinks or
fewer passed 215 ps. E3 takes up both causes in the placement stage.
