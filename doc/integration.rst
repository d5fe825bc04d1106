Blustery-DET integration notes
==============================

Blustery-DET (``blustery_det``) is a hard block of 804.978 × 230.850 µm in
ASAP7, built for 1.0 GHz at the slow corner. Four copies of the ``collector``
partition (191.376 × 124.000 µm each) stand in one unmirrored row along its
north edge, and the top logic with its three SRAMs fills a strip along the
south edge. The southwest corner is kept free for the die's PLL and analog
column. You connect the block through signal pins on all four edges, feed it
through flip-chip bumps on its M9 supply straps, and clock it from one
``clk`` pin on the south edge. The function and sizes are given in
*Blustery-DET specification*, and the ports and protocols in *Blustery-DET
interface*.

Runs R8, R9 and R10 lay out the mended RTL at both levels. The collector
passes its own sign-off in each, and DRC found no marker outside the rule
classes that stock blocks also break, on the windows of its draw. The late
change's collector, built by its ECO on the collector, passes its own sign-off
with outline, pins and pin order unchanged (runs R8 and R9). The top of the
mended design has not been signed off: no build of it has reached its
sign-off (run records of R8, R9 and R10).

The collector's figures below are R9's. The top's figures of timing, flat
timing, IR drop, power and scan shift, and its views, are those of release 1.0
(commit d724574), and each is marked so. In release 1.0 the top passed in run
T13 with SIGNOFF PASS in every class, flat timing across both levels passed at
SS and FF in both modes, and the late change passed at both levels and in flat
timing (run E8). ``make -k -j3 signoff`` gave the same figures from a clean
checkout of that
release (run R2). Every figure below names the run that gave it.

Pins
----

Table 1 gives the block's signal pins as ``scripts/pin_order.tcl`` reads them
from run R8's floorplan database. The pins are placed in the floorplan and do
not move in later stages. The script, which also writes the pin-order view,
numbers the pins from west to east along the north and south edges and from
south to north along the east and west edges, and gives each pin's layer,
centre and size.

.. list-table:: Table 1: Block pins (run R8 floorplan)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (µm)
     - Pin size (µm)
   * - North
     - ``smp_data``, ``smp_valid``
     - 272
     - M5
     - x = 23.820 to 781.404
     - 0.024 × 0.192
   * - West
     - ``pos_word``, ``pos_valid``
     - 33
     - M4
     - y = 97.932 to 102.540
     - 0.084 × 0.024
   * - East
     - ``dma_``, ``reg_``, ``clk_reg``, ``rst_reg_n``
     - 152
     - M4
     - y = 70.716 to 92.460
     - 0.084 × 0.024
   * - South
     - ``clk``, ``rst_n``, ``scan_``
     - 59
     - M5
     - x = 163.164 to 202.908
     - 0.024 × 0.084

The 68 sample pins of collector c lie straight above that collector's own
sample pins, between x = 23.820 + 201.744c and 176.172 + 201.744c µm, and the
north pins follow the bit order of ``smp_data`` from west to east. The pin
placer ordered the west, east and south pins, so their order does not follow
the bit numbers. Take it from the view. ``clk`` is at x = 164.028 µm and
``rst_n`` at x = 197.148 µm on the south edge, and ``clk_reg`` at
y = 87.420 µm on the east edge.

The collector's 327 signal pins are all on M5, 0.024 × 0.084 µm. Its pin-order
view of run R8 matches the sides of *Blustery-DET interface* and the south
groups of *Blustery-DET specification*, section Pins. Every group lies on its
edge and within its channel, and its bits run from west to east in the
specification's order (Table 2). The ECO database of the collector has the
same 327 pins at the same places and layers (run R8 sign-off of the late
change).

.. list-table:: Table 2: Collector pin groups (run R8)
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - x (µm)
   * - North
     - Lane i: ``smp_data[16i+15:16i]``, then ``smp_valid[i]``
     - 17 each
     - 19.500 to 47.052, 48.636 to 75.756, 115.212 to 142.764 and 144.300
       to 171.852 for lanes 0 to 3
   * - South
     - West channel: outputs of lanes 0 and 1, ``bin_index``,
       ``bin_valid``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - 85
     - 19.020 to 76.668
   * - South
     - Middle: ``clk``, ``rst_n``
     - 2
     - 95.196 and 96.204
   * - South
     - East channel: outputs of lanes 2 and 3, ``haze_valid``,
       ``haze_bin``, ``haze_tag``, ``cfg_``, ``scan_in[5:3]``,
       ``scan_out[5:3]``
     - 172
     - 114.588 to 172.476

Clocks
------

``clk`` drives a root buffer beside its pin. A trunk of BUFx12f rises from
there into the channel above the keep-out, runs east, and splits to a tap under
each collector's clock pin. Every ``clk`` register of the block hangs below one
of the four taps. ``clk_reg`` drives a small tree beside the register port on the
east side and is asynchronous to ``clk``.

The port budgets of *Blustery-DET interface* count from the mean clock arrival
at the block's registers, not from the pin. Your registers that drive or
capture the block's ports must therefore be clocked at the block's mean
arrival, which means that your tree must reach ``clk`` earlier than those
registers by the insertion delay of Table 3. The flat figures give the spread
over the top's and the collectors' registers.

.. list-table:: Table 3: Clock insertion delay, pin to registers (release 1.0, ps)
   :header-rows: 1

   * - Clock and registers
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, top registers, mean
     - 587.2
     - 461.1
     - 389.9
     - T13 sign-off, release 1.0
   * - ``clk_reg``, register port, mean
     - 148.2
     - 105.8
     - 82.5
     - T13 sign-off, release 1.0
   * - ``clk``, top registers, flat
     - 584.6 (553.0 to 614.4)
     - not run
     - 388.1 (364.7 to 424.6)
     - T13 flat timing, release 1.0
   * - ``clk``, collector registers, flat
     - 585.6 (568.0 to 612.9)
     - not run
     - 390.1 (376.6 to 414.4)
     - T13 flat timing, release 1.0

The hand-off SDC holds 30 ps of setup and 10 ps of hold uncertainty on both
clocks, with 5% derates on cells and wires and 10% on the SRAMs, whose models
are typical only.

Resets
------

Both resets are active low, may be asserted at any time, and are released
through a two-flop synchronizer in their own domain. Both clocks must run
while either reset is low. ``clk_reg`` may stop while ``reg_req`` and
``reg_ack`` are low. The path from each reset pin to its synchronizer is
bounded to 1.0 ns. *Blustery-DET interface*, section Resets at the ports, gives
what you see at the ports during and after each reset.

.. list-table:: Table 4: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles
     - Every ``clk`` register of both levels. It reaches the collector lanes
       after 4 ``clk`` edges, and all four collectors leave reset in the same
       cycle.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 8 ``clk_reg`` cycles
     - The register port's front end and the ``clk`` side of its handshake.
       Samples, flags, records and the stream carry on.

Power
-----

The block's supply pins are its M9 straps, 1.6 µm wide, in VDD and VSS pairs
0.4 µm apart with VDD to the west. There are 40 pairs to a collector pitch of
201.744 µm, one of them centred on each collector. The M8 and M9 mesh covers
the block outside the keep-out, and via stacks from M8 feed every M6 supply
strap of the collectors.

Place the bumps on a square grid of 40.349 µm (a fifth of the collector pitch),
with VDD and VSS alternating in both directions and the columns centred on the
collectors, so that each 16 µm pad lands on the strap of its rail 1 µm from its
centre. No bump stands over the keep-out or within a pad of it, which leaves 92
bumps in five rows, 46 on each rail. The drop figures below assume these
bumps, each feeding its strap at four points. The feed points are in
``signoff/blustery_det_bumps.toml``, which ``scripts/bump_sources.tcl`` writes
from the top's power grid.

The static drop limit of 3% on each rail is shared between the levels, 1.0% for
the collector and 2.0% for the top, because their drops add. The top's analysis
applies each collector's workload power at the collector's supply pins and
3 mW to each SRAM. The collector draws 37.56 mW in its workload (run R9
sign-off). The top's figures below are of release 1.0, whose analysis applied
37.42 mW to each collector (run C8) and found that the block draws 175.3 mW in
all (run T13 sign-off, release 1.0). The drops are against 0.70 V.

.. list-table:: Table 5: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Collector
     - 1.0%
     - 0.72% (5.02 mV)
     - 0.72% (5.06 mV), worse rail
     - R9 sign-off
   * - Top
     - 2.0%
     - 1.19% (8.35 mV)
     - 0.96% (6.70 mV)
     - T13 sign-off, release 1.0
   * - Both, if the worst points coincide
     - 3.0%
     - 1.91%
     - 1.68%
     - sum of the above, the top's of release 1.0

Keep-out
--------

The PLL keep-out is the rectangle from the block's southwest corner to
x = 161.028 µm and y = 92.340 µm (run R8 floorplan), a fifth of the width by
two fifths of the height on the site and row grids. The top's floorplan check
found no cell, row, wire, via, patch, fill or pin inside it on any layer of
run T8's routed database (release 1.0).

The keep-out view is a DEF. Its outline is the block's, its region
``keep_out_0`` is the keep-out, and its blockages cover the outline less the
keep-out for placement and on every layer that the level draws on (M1 to M9 in
the view of run T8, release 1.0). The block draws nothing on the Pad layer, so
the view leaves it unblocked for your bumps. Note that the block's LEF
abstract (run T7, release 1.0) blocks the whole outline on every layer, the
keep-out included, because its occupied layers are drawn to the outline. Replace the abstract's obstructions with the
view's blockages where you place the PLL.

The collector's keep-out view of run R8 blocks its whole outline for placement
and on M1 to M6, and it has no keep-out region. Over the collectors the top
may route signals on M7 and runs its supply on M8 and M9.

Modes and scan chains
---------------------

The block has two modes. In ``func`` you hold ``scan_en`` at 0 and run ``clk``
at 1.0 ns and ``clk_reg`` at 10 ns. In ``shift`` you set ``scan_en`` to 1 and
run both clocks at 10 ns. ``scan_en`` also enables the clock gates. Every chain
stays within one clock domain and starts and ends at the block's pins.

.. list-table:: Table 6: Scan chains (run R8)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Flops per chain
     - ``scan_out`` gives
   * - 6c and 6c + 3
     - Collector c, chains 0 and 3
     - 1,242
     - the bits as shifted in
   * - 6c + 1, 6c + 2, 6c + 4 and 6c + 5
     - Collector c, chains 1, 2, 4 and 5
     - 1,243
     - the bits inverted
   * - 24
     - Top, ``clk``
     - 1,605
     - the bits inverted
   * - 25 and 26
     - Top, ``clk``
     - 1,606
     - the bits as shifted in
   * - 27
     - Top, ``clk_reg``
     - 93
     - the bits inverted

The lengths are those that each level's scan stage of runs R8 and R9 stitched
(the same in both). Every scan flop inverts, so a chain of odd length gives the
bits inverted. The scan shift simulation of run R9 flushed the collector's six
chains at 10 ns on its final netlist, with the lengths and polarities of
Table 6. On R8's second top the top's scan shift simulation flushed all 28
chains through the four collectors (29 of 29 checks, for the top and for the
late change's top); that database was lost before its sign-off, and R9's top
has not reached the simulation. On release 1.0 the chains held 1,240 flops in
each collector chain and 1,601 or 1,602 in the top's ``clk`` chains (runs T8
and T13).

The late change adds 328 scan flops to each collector and stitches each into
the chain of its nearest flop, so that its collector chains 0 to 5 hold 1,291,
1,264, 1,337, 1,342, 1,290 and 1,260 flops (7,784 in all, traced on run R8's
ECO database by ``scripts/scan_chain_lengths.tcl``). The top's chains do not
change. With those lengths the scan shift simulation of run R8 flushed the
six chains of the late change's collector. The late change's top with all 28
chains was last flushed on release 1.0 (runs E6 and E8).
``make eco-collector-scan-shift`` writes the lengths to
``build/eco/collector/reports/scan_chains.log``, in the stitching log's form,
for a tester's patterns.

Partition budgets
-----------------

The collector's port budgets are set in its sign-off configuration as external
delays against the mean clock arrival at its registers. Its limits file holds
the clocks, its 1.0% drop share, the M6 routing limit and its cell count. In
shift mode every collector port takes 5.0 ns (``smp_`` and ``scan_``) or
5.5 ns (all other ports) from outside.

Table 7 sets each functional budget beside the worst path through that group
in flat timing across both levels. These figures are of release 1.0 (run T13
flat timing, ``func`` mode; the reset and scan rows are from run R6 on R2's
build of the same databases, whose other rows repeat T13's figures exactly).
Times are counted from the ``clk`` edge at the block's pin to the data pin of
the receiving register, so they include the clock insertion delay. Setup uses the
next edge, 1,000 ps later.

.. list-table:: Table 7: Collector port budgets and flat timing (release 1.0, ps)
   :header-rows: 1

   * - Group
     - Ports
     - Budget max / min (ns)
     - Corner
     - Setup arrival
     - Setup required
     - Hold arrival
     - Hold required
   * - Samples
     - ``smp_data``, ``smp_valid`` in
     - 0.50 / 0.0
     - SS
     - 1,431.00
     - 1,504.15
     - 685.55
     - 624.02
   * -
     -
     -
     - FF
     - 1,032.43
     - 1,338.82
     - 454.13
     - 440.58
   * - Bins
     - ``bin_index``, ``bin_valid`` in
     - 0.55 / 0.0
     - SS
     - 1,079.78
     - 1,539.73
     - 793.07
     - 594.70
   * -
     -
     -
     - FF
     - 623.04
     - 1,351.08
     - 483.29
     - 403.09
   * - Reset
     - ``rst_n`` in
     - 0.55 / 0.0
     - SS
     - 999.74
     - 1,522.16
     - 774.44
     - 612.55
   * -
     -
     -
     - FF
     - 613.11
     - 1,355.52
     - 480.14
     - 414.93
   * - Configuration
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_rdata`` out
     - 0.55 / 0.0
     - SS
     - 1,073.27
     - 1,559.16
     - 666.65
     - 610.45
   * -
     -
     -
     - FF
     - 664.44
     - 1,367.25
     - 428.01
     - 407.64
   * - Flags
     - ``det_flag``, ``det_excess`` out
     - 0.55 / 0.0
     - SS
     - 830.93
     - 1,538.31
     - 633.83
     - 607.95
   * -
     -
     -
     - FF
     - 516.40
     - 1,351.11
     - 410.90
     - 405.71
   * - Haze
     - ``haze_valid``, ``haze_data``, ``haze_updated``, ``haze_bin``,
       ``haze_tag`` out
     - 0.55 / 0.0
     - SS
     - 833.61
     - 1,541.53
     - 625.10
     - 601.57
   * -
     -
     -
     - FF
     - 508.70
     - 1,344.20
     - 410.52
     - 404.71
   * - Scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 0.55 / 0.0
     - SS
     - 1,398.57
     - 1,488.77
     - 774.67
     - 656.55
   * -
     -
     -
     - FF
     - 951.01
     - 1,317.75
     - 487.87
     - 431.44

In release 1.0 every group met setup at both corners with at least 73 ps to
spare (samples at SS), and every group met hold. The smallest hold margins were
5.19 ps in the flags group and 5.81 ps in the haze group, then 13.55 ps in the
samples group (``smp_data[194]`` into collector 3), all at FF. The worst setup path of the configuration group is an
input (the bridge's request into ``register_write_data[31]`` of collector 2 at
both corners), and its worst hold path is an output (``cfg_rdata`` of
collector 2 at both corners). The worst reset paths run from the top's reset
copy registers into each collector's reset register and the registers that it
clears synchronously. The worst scan paths start at the die's ``scan_in``
ports, which feed the collectors' chains with no register between. In the
``func`` mode those ports are timed as settled 10 ps after the clock edge,
because the chains do not move while ``scan_en`` is low. In the ``shift`` mode
the scan group has 7,100.20 ps of setup at SS and the same hold as above, and
the reset group the same hold (run R6, release 1.0).

In run T11 (release 1.0) the samples group missed hold at FF by 1.20 ps on 16 endpoints.
A sample port's hold budget counts from the clock pin of one reference
register of the collector, and the capturing register's late arrival lies
about 48 ps after that register's early one, 40 ps of it on the tree that both
share, between its early and late derate. That part is not given back, because
a port delay has no clock path to share, so flat timing reads each sample
input 10 to 15 ps worse at FF than the top does alone. The top therefore keeps
25 ps of hold on every collector sample pin: its ECO rounds put delay cells in
front of each sample pin under 28 ps (212 in T13's round, release 1.0) and end
only when every one has 25 ps.

Table 8 gives the non-common clock delay of each group's worst hold path,
which is the delay of the launch and capture clock paths after they divide.
It is the collector's inner tree on one side and the top's local tree on the
other. Flat timing estimates the common part from the reconvergence credit
(about 448 to 455 ps at SS and 304 to 306 ps at FF in run T13, release 1.0),
so the figures are approximate.
They are the same in ``func`` and ``shift`` mode. The worst hold path of the
samples group starts at a port and has no launch clock.

.. list-table:: Table 8: Non-common clock delay of the worst hold path (run T13, release 1.0, ps)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - Flags
     - 269.19
     - 171.77
   * - Bins
     - 281.33
     - 178.52
   * - Configuration
     - 287.36
     - 178.27
   * - Haze
     - 266.09
     - 170.05
   * - Samples
     - none, starts at a port
     - none, starts at a port

Views
-----

Make writes each level's views into its own folder (Table 9). In run R9 make
wrote every view of the collector from its final database, and the late
change's collector's GDS, netlist, LEF abstract, SPEF and Liberty from its ECO
database. The late change's collector's pin-order and keep-out views follow the
late change's top in make and had not been written. The top's views, the pin-order and keep-out views
included, are of release 1.0. Run T13 wrote them from its final database, and
run E8 those of the late change's top.

.. list-table:: Table 9: Views of the closed design
   :header-rows: 1

   * - View
     - Collector, ``build/collector/views``
     - Top, ``build/blustery_det/views``
     - Make target
   * - GDS
     - ``collector.gds``
     - ``blustery_det.gds``
     - ``collector-handoff``, ``blustery_det-handoff``
   * - LEF abstract, netlist, SPEF
     - ``collector.lef``, ``collector.v``, ``collector.spef``
     - ``blustery_det.lef``, ``blustery_det.v``, ``blustery_det.spef``
     - ``collector-handoff``, ``blustery_det-handoff``
   * - SDC by mode
     - ``collector_func.sdc``, ``collector_shift.sdc``
     - ``blustery_det_func.sdc``, ``blustery_det_shift.sdc``
     - ``collector-handoff``, ``blustery_det-handoff``
   * - Liberty at SS, TT and FF
     - ``collector_slow.lib``, ``collector_typical.lib``,
       ``collector_fast.lib``
     - ``blustery_det_slow.lib``, ``blustery_det_typical.lib``,
       ``blustery_det_fast.lib``
     - ``blustery_det-views``, ``blustery_det-handoff``
   * - Mean clock arrival by corner
     - ``collector_slow.arrival`` and its twins, and
       ``collector_slow.port_arrival`` and ``collector_fast.port_arrival``
       for the port registers
     - ``blustery_det_slow.arrival`` and its twins
     - ``blustery_det-views``, ``blustery_det-handoff``
   * - Pin order
     - ``collector_pin_order.csv``
     - ``blustery_det_pin_order.csv``
     - ``collector-pin-order``, ``blustery_det-pin-order``
   * - Keep-out
     - ``collector_keep_out.def``
     - ``blustery_det_keep_out.def``
     - ``collector-keep-out``, ``blustery_det-keep-out``

The keep-out rule reads each view back into OpenROAD on the technology alone
and stops unless the outline, every blocked rectangle and the regions come
back as written.

The ECO views are written under ``build/eco`` (Table 10). Their rules read an
ECO database only where it exists and stop with a message otherwise.

.. list-table:: Table 10: Views of the ECO
   :header-rows: 1

   * - Level
     - Views
     - Make target
   * - Collector
     - ``build/eco/collector/final.gds`` and ``final.v``, and the LEF
       abstract, SPEF and Liberty at SS, TT and FF in
       ``build/eco/collector/views``; the ECO leaves the collector's
       constraints as they are, so the closed collector's SDC serves
     - ``eco-collector``
   * - Collector
     - ``collector_pin_order.csv`` and ``collector_keep_out.def`` in
       ``build/eco/collector/views``
     - ``eco-collector-pin-order``, ``eco-collector-keep-out``
   * - Top
     - ``build/eco/blustery_det/final.gds``
     - ``eco-top``
   * - Top
     - GDS, LEF abstract, netlist, SPEF, SDC by mode and Liberty at SS, TT and
       FF, named as the closed top's, in ``build/eco/blustery_det/views``
     - ``eco-top-handoff``
   * - Top
     - ``blustery_det_pin_order.csv`` and ``blustery_det_keep_out.def`` in
       ``build/eco/blustery_det/views``
     - ``eco-blustery_det-pin-order``, ``eco-blustery_det-keep-out``

What has not been run
---------------------

* The top and the late change's top of the mended design have not been signed
  off, and flat timing across both levels has not run on it: no build of the
  mended design has reached them (run records of R8, R9 and R10). ``make -k
  -j3 signoff`` last ran in one piece from a clean checkout in run R2, on
  release 1.0 (6 h 25 min on 15 cores and 47 GB). On the machines of R9 and
  R10, whose detailed routes run 1.8 to 2.2 times as long, it needs about 11
  hours. It has not been run at another thread count.
* Sign-off's DRC checks a fifth of the windows, drawn from its seed. R9 and
  R10 each ran one draw on the collector, and the top's has not run on the mended design. The
  further draws of runs R4 and R5 were made on the layout of release 1.0 and
  do not carry over.
* No bench run makes a head stale at the top, so the top's stale drop
  (``HAZE_MISMATCH`` for a head that the close count leads by 128 or more) is
  not exercised. The collectors expire their head events 64 closes after the
  close, which keeps fresh words well inside the compare's range, and no
  stimulus at the pins has been found that makes a head stale. Whether one
  exists is not proved. A copy of the RTL with the drop disabled passes the
  top bench (run R8).
* The saturation of the collector's HAZE_DROPS count, written as a sum of up
  to two drops, is not reached by any run.
* ``make signoff`` runs flat timing at SS and FF, the corners at which the
  specification sets timing. Flat timing at TT (run R6) and sign-off's release
  bars (run R3) were run on release 1.0 only.
