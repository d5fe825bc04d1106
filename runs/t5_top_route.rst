T5: the top's clock tree and routing
====================================

T5 rebuilt the top from the routed collector's views (C6) through the clock tree of T4's fixes and
routing (commit 7d55cd2). It reached detailed routing and ended with 30 markers, so it is the
first routed top, but not a clean one.

Clock tree
----------

The collectors' trunk has 15 repeaters, and its four clock pins arrive within 3.2 ps of each
other. With the mean arrival from the collectors' views, three delay stages at the root of the
register tree balance the two levels to 1.7 ps at the slow corner and 17.9 ps at the fast one,
where a chain chosen at the slow corner alone had left about 60 ps::

    clock_tree: collector registers 147.8 ps slow, 84.1 ps fast after the top's before balancing
    clock_tree: 3 delay stages at the root, collector registers -1.7 ps slow, 17.9 ps fast after the top's

The top's own register tree stays coarse: moving 42 far leaf buffers took the spread of its 4,805
registers from 214.8 to 124.5 ps at the slow corner, and repair left it at 140.9 ps. Hold repair
then put 53 buffers on SRAM inputs, against none in the collector.

.. list-table:: Table 1: Top after the clock tree (T5), functional mode, placement parasitics
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - WNS before and after repair
     - −109.2 ps, +4.3 ps
     - +236.0 ps, +232.0 ps
   * - Worst hold before and after repair
     - −158.8 ps, +8.2 ps
     - −118.9 ps, −17.8 ps
   * - ``clk`` insertion delay, mean and range
     - 671.7 ps, 612.9 to 753.9 ps
     - 412.8 ps, 376.1 to 478.8 ps
   * - ``clk_reg`` insertion delay and skew
     - 199.3 ps, 7.9 ps
     - 108.1 ps, 6.1 ps

The stage added 2,874 cells, which brings the top to 24,565 cells without taps and fill, 15.7%
of them SLVT.

Routing
-------

Global routing on M2 to M7 had no overflow (433,667 um). Repair on its parasitics met setup at
the slow corner (+2.9 ps) but left hold at −43.9 ps at the fast corner, where it resized 96 cells
and inserted no buffer. The worst endpoints are the stream's output and skid registers beside the
haze SRAM, whose setup slack at the slow corner leaves no room::

    [INFO RSZ-0046] Found 327 endpoints with hold violations.
        final |      96 |       0 |            0 |    +0.0% | -51.506 | -933.832 | u_stream_merge/dma_data[20]$_SDFFE_PN0P_/D

Detailed routing fell from 8,804 markers after the first pass to 30 after the fourth and stayed
there to the 64th. All 30 lie at the die's east edge, between east pins on M4 and VDD::

    violation type: Short
        srcs: net:VDD net:reg_we
        bbox = (805.0400, 70.9980) - (805.1440, 71.0160) on Layer M4

The haze SRAM stood flush with the east edge, and the first fix (commit 82eac45) moved it 10 µm
in. A second top run from that commit (T6) ended with the same 30 markers, which showed the real
cause: the core reached the die's edge, so the last M5 strap pair of the grid stood at
x = 804.84 and 805.03 µm, and the via stacks from the rails up to the VDD strap put M4 landing
pads on the pins' tracks. The core now ends ten sites short of the east edge, which leaves the
nearest strap 5.5 µm from the pins. No run with that fix has been made yet.

The same commit names the trunk's nets apart from their drivers. In T5 a trunk buffer and its
output net shared a name, which a Verilog netlist cannot hold: Icarus refused the netlist, and
sign-off's gate-level and equivalence runs on the final netlist stopped on it.
