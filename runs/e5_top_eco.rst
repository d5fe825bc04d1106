E5: the top with the ECO'd collector
====================================

E5 re-times the closed top with the views of E4's collector in all four placements
(``make eco-top``, rules in ``eco/top.mk``). The top's netlist, placement and routing are the
closed ones: the rounds start from the routed database at the end of the top's own ECO rounds
(T11's ``build/blustery_det/6_eco.odb``), run the same ``flow/blustery_det/eco.tcl`` with the ECO
views, and end with the sample inputs' delay cells of ``flow/blustery_det/sample_hold.tcl``, as
the top's own flow does since T12. The collector views are E4's, each corner written in a session
of its own from E4's extraction.

A first attempt, on E2's views and from the top's final database, was stopped by the kernel's
OOM killer during the first round's detailed route, while two sign-off runs were running beside
it. E5 ran with at most one sign-off beside its routes.

Rounds
------

In the ECO views the collector's registers sit 271.4 ps at SS and 145.1 ps at FF behind its clock
pin, 5.5 and 2.9 ps later than in the frozen views (265.9 and 142.2 ps), after E4 routed the
collector again. One root of the top's tree fell 12.5 ps behind its
collector and took one balance stage, and 27 hold endpoints fell below 10 ps:

.. list-table:: Table 1: E5's rounds (``build/eco/blustery_det``)
   :header-rows: 1

   * - Round
     - Setup (SS)
     - Hold (FF)
     - Changes
     - Detailed route
   * - 1
     - +15.4 ps
     - +1.5 ps
     - worst root lag 12.5 ps (column 0), one stage added (``column_delay_0_6``); 27 delay cells
     - 36.9 min, peak 26.0 GB, 0 violations
   * - 2
     - +15.2 ps
     - +6.9 ps
     - worst root lag 6.7 ps; 2 delay cells
     - 44.1 min, peak 26.1 GB, 0 violations
   * - 3
     - +15.2 ps
     - +10.0 ps
     - worst root lag 6.6 ps; nothing to change, so the loop ended
     - none

Setup and hold in the table are read after each round reads its constraints on the extracted
wires (the ``balanced`` lines of its log). The round's first lines are read before, and show
−11.1 ps of hold at FF in round 1 (T12 record, section Fix).
