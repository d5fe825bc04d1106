T4: the top's first clock trees and routing
===========================================

T4 is the set of clock tree runs on the top's placed database that led to the tree of T5, and
the first routing, which failed. Each figure is from ``flow/blustery_det/clock_tree.tcl`` at the
version named, on two corners with placement parasitics.

Builder's tree with the collectors as sinks
-------------------------------------------

The first tree let the builder take every sink. It put the four collector clock pins on one
macro tree with the top's 26 clock gates and delayed the register tree to the collectors' inner
insertion delay, which the placed collector's view gave as 2,353 ps::

    [INFO CTS-0011]  Clock net "clk" for macros has 30 sinks.
    [INFO CTS-0036]  inserted 2644 delay buffers

With a view of the collector after its own tree (353 ps) it still inserted 160 delay buffers, and
the top's registers arrived at 941 ps on average, spread from 879 to 1,199 ps. Hold repair then
stopped at the buffer limit (RSZ-0060) after 5,515 buffers.

Own trunk for the collectors
----------------------------

The collectors' clock pins were then taken off the net, like the SRAMs, and fed from a trunk of
their own (the builder stops on a net with only four sinks, CTS-0065). A chain of buffers at the
root of the earlier tree balanced the two at the slow corner. Without sink clustering, with
obstruction-aware placement of the tree, the spread of the top's registers fell from 311 to
160 ps. Moving the leaf buffers whose registers lie more than 25 ps from the mean to other nets of
the ungated tree took it to 112 ps.

Two faults remained. The timing repair after the tree replaced the trunk's repeaters with
buffers of its own, and the balance held at the slow corner only: the collectors' registers came
about 60 ps after the top's at the fast corner. Sample paths have 50 ps between the top's port
budget (450 ps) and the collector's (500 ps), so they could meet neither hold at the fast corner
nor setup at the slow one::

    Startpoint: smp_data[3] (input port clocked by clk)
    Endpoint: u_collector0 (rising edge-triggered flip-flop clocked by clk)
    Corner: fast
                                  -39.91   slack (VIOLATED)

The first routing of this tree had no global overflow but stopped in detailed routing at the
haze SRAM, whose clock pin lay between two M4 tracks::

    [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_0 in worker of routeBox
      ( 786030 39900 ) ( 790020 43890 ).

Fixes
-----

The SRAMs now stand on the M4 track pitch, as in the collector (R26). The trunk and the root
delay stages are kept from repair. The collector's views give the mean clock arrival at its
registers at each corner (272.5 ps slow, 145.4 ps fast), which the midpoint of the Liberty
view's earliest and latest arrival had put 45 ps too low at the slow corner, and the root delay
is chosen for the worse of both corners (R25). These went into T5.
