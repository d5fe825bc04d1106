T10: the top's leaf nets mended in the clock tree stage
=======================================================

T10 rebuilt the top from its clock tree on, on T8's placement (the netlist and placement did not
change), to close the clock pin slew that T9's sign-off left open. Its inputs are the collector's
views of C8. The clock tree stage is the only script that changed (commit 032c98a).

Cause
-----

T9's sign-off failed ``slew/func/TT`` with 78.97 ps against 60 ps on 33 register clock pins,
most of them ``reducer[0]`` registers. A timing session at TT on T9's final database and sign-off
parasitics listed every clock net with its worst sink slew, and a second script measured how far
each driver stood from the middle of its sinks. The four worst leaf nets of column 0 were driven
by buffers at x = 81.2 µm, while their registers stood at x = 147 to 167 µm, just above the PLL
keep-out:

.. code-block:: text

   D 84.0 clknet_4_1__leaf_column_clock_0_regs 9 81.2,95.8 162.0,92.6
   D 82.9 clknet_4_3__leaf_column_clock_0_regs 7 81.2,95.3 160.9,92.2
   D 81.6 clknet_4_2__leaf_column_clock_0_regs 5 81.2,96.1 159.3,92.7
   D 65.1 clknet_4_11__leaf_u_defect_fusion\/record_clk 7 701.9,71.8 741.6,46.4

The distances were the same in ``5_cts.odb`` and in the final database, and the clock tree
stage's legalization moved no cell more than 18.7 µm, so the builder itself had put them there.
It sets its branch points by geometry and moves one that falls in the keep-out (0 to 161.1 µm by
0 to 92.3 µm) or on the record SRAMs (x = 705 to 738 µm) to the nearest free site. Some leaves
also gathered registers up to 105 µm apart, such as ``clknet_4_0__leaf_column_clock_0_regs``.

Fix
---

After the builder, the clock tree stage mends every leaf net whose worst register slew on
estimates exceeds 45 ps at SS, or whose buffer stands more than 50 µm from one of its registers.
The registers are cut into parts that span at most 30 µm, each part gets a BUFx12f of its own on
the same driver, and each buffer is placed at the point of its part's bounding box nearest to the
driver. Every register keeps its depth. The Clocks section of the specification states the rule.

Three forms were tried on T8's placement, each a full run of the clock tree stage in a scratch
folder:

.. list-table:: Table 1: Leaf mending trials on T8's placement (estimates, SS)
   :header-rows: 1

   * - Form
     - Worst register clock pin slew
     - Register skew at SS
     - Timing after repair
   * - None (T9)
     - 90.8 ps, 45 pins over 50 ps
     - 67.4 ps
     - +10.8 ps setup, +7.6 ps hold (FF)
   * - Every builder buffer moved to its sinks, leaves over 30 µm split
     - 40.0 ps, none over 50 ps
     - 84.9 ps
     - +16.0 ps, +7.9 ps
   * - Only leaves over 45 ps split and moved
     - 47.4 ps, 12 pins over 45 ps
     - 86.6 ps
     - +11.4 ps, +6.2 ps
   * - Leaves over 45 ps or with a register beyond 50 µm (T10)
     - 42.9 ps, none over 45 ps
     - 82.7 ps
     - +8.6 ps, −4.2 ps

The third form missed ``clknet_4_14__leaf_u_defect_fusion/record_clk``, whose estimate was
44.5 ps while the routed wire beside the record SRAMs gave 64.4 ps at TT in T9, so the distance
rule was added. T10 mends 20 leaf nets and adds 26 buffers.

The skew rose because the mended registers now arrive earlier: their buffers stand at their
registers, and the distance has moved to the net above, driven by a stronger stage. The earliest
register at SS moved from 607.9 to 590.7 ps, and the latest stayed near 675 ps. The
specification limits the skew at the port registers, which sign-off checks, and not the skew over
all registers. Each root's mean arrival is still balanced to its collector's
port registers, and the hold paths it leaves are mended by the ECO rounds.

The run
-------

.. list-table:: Table 2: T10 by stage (``build/blustery_det``)
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Other
   * - Clock tree, after repair
     - +8.6 ps
     - −4.2 ps (FF)
     - skew 82.7 ps at SS, 78.0 ps at FF; insertion 626.4 ps mean at SS; 1,776 repair cells;
       SRAM leads 40.5 to 43.2 ps at FF, no hold buffer on an SRAM input
   * - Route, after repair at global route
     - +14.4 ps
     - +7.7 ps (FF)
     - detailed route 43.9 min, peak 20.6 GB, 0 violations
   * - ECO round 1, extracted
     - +40.1 ps
     - −5.3 ps (FF)
     - worst root lag 15.5 ps; 319 delay cells and 6 slew buffers, routed with 0 violations
       (37.9 min, peak 22.4 GB)
   * - ECO round 2, extracted
     - +36.6 ps
     - −3.4 ps (FF)
     - worst root lag 8.2 ps; 53 delay cells and 2 slew buffers (35.4 min)
   * - ECO round 3, extracted
     - +38.1 ps
     - −2.7 ps (FF)
     - worst root lag 8.3 ps; 11 delay cells (33.1 min, peak 24.5 GB)
   * - Last check, extracted
     - +37.8 ps
     - −2.0 ps (FF, budgets without wires); +4.5 ps (FF alone)
     - worst root lag 7.9 ps; collector clock pins 357.2 to 361.7 ps at SS

The ECO rounds print their extracted lines before they read the constraints again on the
extracted wires, so the port budgets in those lines still count from the registers' arrivals
without wires (T12 record, section Fix). A session with the fast corner alone on the last check's
parasitics gives +4.5 ps, at the sample ports of collector 3 (``smp_data[244]`` into
``u_collector3/smp_data[52]``).

On the extracted wires of ECO round 1 at TT, every leaf net that drives registers has a worst sink
slew of 39.7 ps or less (T9: 81.5 ps on the same measure). The nets above the leaves carry the
distance. The worst, ``clknet_3_4_0_column_clock_3_regs``, reaches 161.7 ps at the inputs of its
ten leaf buffers over a 124 µm span. That is within the electrical limit of 320 ps but far slower
than a clock edge should be, and it is left as a known weakness of the tree.

Sign-off
--------

``signoff run signoff/blustery_det.toml`` was started on T10's final database and had passed
``lock``, ``size``, ``gatesim``, ``grid`` and ``mutants`` when the machine it ran on was shut down.
The run, the database and every build folder were lost with it, so T10 has no verdict. T11
builds the same flow again from a clean checkout, with the top's detailed routing on 12 threads
in place of 8, and is signed off in its own record.
