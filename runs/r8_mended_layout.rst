R8: the mended RTL laid out
===========================

R8 builds the mended RTL of run R7 to GDS at both levels, builds the late change again as an
ECO on the new collector and top, and runs sign-off and the project's own checks on all four,
with ``make -k -j3 signoff``. Release 1.0's databases take no part: every layout stage of both
levels ran on the mended RTL. The collector and the late change's collector were signed off;
the tops' sign-offs were lost with the machine before they ended (section Where R8 ended), and
run R9 builds everything again.

How the make ran
----------------

R8 ran in two parts on one build folder under ``/var/cache``, on this machine (15 cores,
47 GB). The Makefile's content stamps decide which stages run (section Building and testing of
the README).

1. On 2026-12-29 from 09:32, ``make -k -j3 signoff`` in a clone whose ``rtl/``, ``flow/``,
   ``constraints/``, ``signoff/`` and ``Makefile`` held the same content as commit 3e30c79,
   apart from the top's ECO stage (``flow/blustery_det/eco.tcl``), and whose benches and
   ``eco/`` patches were those of commit 70e4680. It built the collector to its final database
   and GDS (10:20), the late change's collector by its ECO (final database 11:13), and the top
   to its routed database (12:01). The top's first ECO round then stopped with signal 11 in
   ``detailed_placement`` (section The top's ECO round below), and the make ended.
2. From 16:05 the same build folder served the main checkout at commit 3e30c79. The stamps of
   every stage of the collector, of the late change's collector and of the top up to routing
   matched their inputs, so those databases are part 1's. The stages whose inputs differ ran:
   the collector's and the late change's collector's sign-off (new bench runs), the late
   change's patched sources, and the top's ECO rounds with the mended ECO stage; every later
   stage of the top and of the late change's top followed.

Part 1 is not in the repository's history as a commit of its own: its clone was commit 70e4680
with the collector's RTL mends as uncommitted changes, which commit 03b70fc then took in byte
for byte (the stamps compare SHA-256 sums of the files). R8 is therefore not a make from a
clean checkout; R2 is the last such run.

The top's ECO round
-------------------

The first ECO round on the mended top's routed database repaired 377 hold endpoints with 502
delay cells and 21 slew loads with buffers, and then stopped in ``detailed_placement`` with
signal 11 in ``PlacementDRC::checkPadding``. Three trials on the same round, each stopped
after the legalization:

* Padding set on the database instances (``dpl::set_padding_inst``) rather than through
  ``get_cells``, which had missed one slew buffer inside the arrayed haze queue module: the
  same crash.
* The fillers removed by odb rather than by ``remove_fillers``: the same crash.
* The new cells legalized one at a time: 184 were placed, and the placer crashed on
  ``hold_eco_337``, a delay cell at (4.104, 99.900) um, in front of a position input register
  beside the core's west edge (the core starts at x = 0). Alone, that cell crashes the placer
  with one site of padding on each side, and also with the keep-out's placement blockage
  lifted; with no padding on its left it is placed at (8.046, 99.900) um.

The ECO stage now legalizes through one procedure that sets the padding on the database
instances and gives a cell within the placer's reach (500 sites) of the core's west or east
edge no padding on that side (commit 3e30c79). In R8 that applied to seven delay cells, three
near the west edge and four near the east edge, and the round then legalized all 523 new cells.

Two more faults of the stage showed in the same round:

* The first detailed route stopped on a pin without access point (DRT-1231), the D pin of a
  flop in the arrayed haze queue. The retry stripped the escapes from the router's name of the
  pin, so that ``findInst`` found no cell and the stage stopped. The escaped name is now looked
  up first (commit e693567). The retry then moved the one delay cell beside that flop two sites
  clear and routed again.
* That route kept 5,526 violations through all its 64 iterations, most of them shorts and
  end-of-line spacing on M2 to M4 at y = 90 to 101 um, in the top rows of the strip and the
  channel below the collectors. The round had taken up the wires of 4,778 nets, and their global
  routes were made incrementally in a session that sets no layer adjustment, where the routing
  stage reserves a quarter of every layer (``set_global_routing_layer_adjustment M2-M7 0.25``).

.. code-block:: text

   6_eco: 523 cells added or changed, 4694 nets to route again
   6_eco: detailed route attempt 1 stopped (DRT-1231) on 1 pins: {u_haze_buffer/queue\[1\].u_haze_queue/entry\[0\].value\[39\]$_DFF_P_/D}
   6_eco: 1 added cells moved, 84 nets to route again
   6_eco: detailed route violations: 5526

A round whose route keeps violations now has every signal net of the block routed again, with
the routing stage's global settings, in a session of its own (``flow/blustery_det/eco_reroute.tcl``,
commit 0474f6c), and the loop stops if that route is not clean. In R8 this ran on round 1's
written database, with the command that the loop gives it; the rounds after it ran by the same
commands as the loop, outside make, and the loop's stamp was then brought up to date, so that
make took the result as built.

Round 2 judged the rerouted database and found every timing target met (setup +18.17 ps at SS,
hold +7.89 ps at FF, every sample pin at 26.64 ps of hold or more), but pins over the slew
limit. It added 43 delay cells and slew buffers and took up 992 nets. Its first route reached
3,474 violations after the first pass and stopped on a pin without access point on collector 1
(``u_collector1/det_excess[11]``); the retry began with 12,027. A trial that gave the ECO
session's incremental global route the routing stage's layer adjustment (commit 2cb6b6a) began
its first route with the same 3,474 violations and stopped on the same pin, so the line was
taken out again (commit f28de30). In both rounds the large counts came in the route that follows
the retry after DRT-1231, which is where the cause should be looked for. The trial's session
was let run on, so R8's round 2 ran with that one line more than the committed stage has. Its
retry route began with 12,027 violations and kept 2,526 through its last iterations, so the
loop's full route of the block started on round 2's database (20:41).

The retry's second incremental global route is the likely cause: it routes again every net that
the first one had routed but the aborted detailed route never wired, while the first routes may
still hold their share of the capacity. Handing a round that stops on DRT-1231 straight to the
full route, once the cells beside the pin are moved, would save the retry's 40 minutes. This has
not been tried.

That full route was ended unfinished at 21:03, with the session that ran it, and ran again from
round 2's written database from 21:59, by the loop's command. Its global route had no overflow,
and its detailed route went from 6,700 violations after the first pass to 0 in the fifth
(22:46):

.. code-block:: text

   6_eco_reroute round 2: took up the wires of 26617 nets
   6_eco_reroute round 2: global route overflow 0
   6_eco_reroute round 2: detailed route violations: 0

Round 3 judged the rerouted database. Collector 3's column tree had come 21.5 ps off its
collector, and hold was -4.56 ps at SS and -7.51 ps at FF; setup was +14.54 ps at SS, and
every sample pin had 37.78 ps of hold or more. The round balanced that tree (lag -2.9 ps slow,
0.1 ps fast), added 30 delay cells and 5 slew buffers, and routed its 581 nets clean in four
passes (23:25). The check round then found every target met, and the loop ended with round 3's
database:

.. code-block:: text

   6_eco round check input, slow corner: setup 14.40 ps, hold 22.08 ps
   6_eco round check input, fast corner: setup 206.54 ps, hold 9.75 ps
   6_eco round check input: 272 sample pins, hold 32.68 to 72.33 ps, setup 88.24 to 192.72 ps, 0 below 25 ps of hold
   6_eco round check: the input meets every target, so the loop ends here

The loop's stamp was then brought up to date, and ``make -k -j3 signoff`` (with the two
collector sign-offs, already run, left out by ``-o``) took up the remaining stages from 23:27.

The top's first sign-off
------------------------

The top's sign-off on that database (2026-12-29 23:27 to 2026-12-30 01:44) failed in two
classes:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 2985 s
   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL blustery_det (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

``record`` compares with the rows of release 1.0 in ``runs/signoff.csv`` and failed on the count
of excepted endpoints (356 against 352). The rows are rewritten with ``--record`` once the top
passes. ``clocks`` failed on port skew in ``func`` mode at every corner:

.. code-block:: text

   port_skew/func/SS/clk  0.17838 ns (at most 0.05), u_bin_unit/word_in[25]$_DFF_P_/CLK at 0.4143, mean 0.5927; 33 of 170 port registers over

The 33 registers are the position input registers (``u_bin_unit/word_in``), which the
placement keeps in a region at the core's west edge. The clock tree builder had found them in a
cluster of their own on ``column_root_0``'s net, copied the root for them
(``clone_1_column_root_0``, the builder's clock gate cloning), and hung the copy on the root's
input. The balance stages of the clock tree stage then went in front of ``column_root_0`` only,
since the stage and the ECO loop took roots by name, so the copy's registers stayed 4 stages
short: 282.8 ps of network latency at CTS against a mean of 624.8 ps (the stage's log). Nothing
in the flow judged them, and the loop's check reported every root within 7.8 ps of its
collector.

The rest of the sign-off passed, with setup +14.40 ps at SS, hold +9.76 ps at FF, 175.76 mW,
static drop 1.19% and a clock pin slew of 42.01 ps. On the same database the top's floorplan
check passed 176 of 176 and the top's scan shift 29 of 29, and both rejected their damaged
inputs. Flat timing did not run, since it follows the top's sign-off.

The clock tree stage now takes every copy that the builder makes of a root as a root of its own,
and the ECO loop does the same (commit 0dc5bb5). On R8's placement the copy took 11 balance
stages, and its registers came to 664.7 ps at SS against the collector's 674.5 ps:

.. code-block:: text

   5_cts built: clone_1_column_root_0, 33 registers at 1 to 1 stages, 472.9 ps slow (471.5 to 473.9), 283.8 ps fast (282.6 to 284.6); collector port registers 675.3 ps slow, 388.3 ps fast; lag 202.4 ps slow, 104.5 ps fast
   5_cts balanced: clone_1_column_root_0, 33 registers at 1 to 1 stages, 664.7 ps slow (663.3 to 665.8), 387.3 ps fast (386.2 to 388.1); collector port registers 674.5 ps slow, 387.6 ps fast; lag 9.8 ps slow, 0.4 ps fast

The top built again
-------------------

The top was built again from its clock tree by ``make -k -j3 signoff`` from 01:53 on
2026-12-30. The routing stage ended with 0 violations (02:58). The loop's first round had not
ended when that session ended, and the make was started again from the same stamps on the next
session (03:47), so round 1 ran again on the same routed database. Its extraction found the
copy within 13.4 ps of its collector:

.. code-block:: text

   6_eco round 1 extracted: clone_1_column_root_0, 33 registers at 1 to 1 stages, 628.7 ps slow (623.6 to 631.1), 371.4 ps fast (367.2 to 373.5); collector port registers 642.0 ps slow, 373.1 ps fast; lag 13.4 ps slow, 1.7 ps fast
   6_eco round 1 input, fast corner: setup 203.77 ps, hold -5.20 ps
   6_eco round 1 input: 272 sample pins, hold -1.42 to 47.38 ps, setup 163.16 to 284.21 ps, 173 below 25 ps of hold

The round added one balance stage in front of the copy, 472 delay cells and 16 slew buffers,
legalized 489 cells and routed 4,229 nets to 0 violations in four passes of the detailed route
(36.5 min). Round 2 found every target met on its own extraction, and the loop ended with
round 1's database:

.. code-block:: text

   6_eco round 2: worst lag 8.5 ps
   6_eco round 2 input, slow corner: setup 16.96 ps, hold 21.91 ps
   6_eco round 2 input, fast corner: setup 204.15 ps, hold 8.19 ps
   6_eco round 2 input: 272 sample pins, hold 32.64 to 65.39 ps, setup 103.44 to 204.27 ps, 0 below 25 ps of hold
   6_eco round 2: the input meets every target, so the loop ends here

Round 1's report after its balance step showed collector 3's column tree at 27.0 ps of lag,
against 10.4 ps extracted. A probe on the routed database with round 1's extraction traced
this to the balance trials: a change of a net's pins drops that net's extracted parasitics, so
the trial on ``column_root_3``, which hangs on collector 3's tap net, weighed its stage against
a tap net without its wire (10.43 ps of lag extracted, 27.00 ps after the reverted trial, 10.43
ps once the extraction was read again), judged the stage no help, and left the tap net without
its wire for the rest of the round, so that round's hold repair saw collector 3's column
registers about 17 ps early. Commit 7e857ff makes the trials compare like with like: the nets of
a root's chain are touched once before its trials, each lag is corrected by what the touch
changed, and the round reads its extraction again after the trials. On the same probe the
trial then added a stage to that root (lag -6.0 ps slow, -2.0 ps fast). The probe also found
that a chain which gains a stage is timed after the second reading about one stage early,
since the extraction no longer matches its pins; the stage says so, and the next round's
extraction judges such a chain.

Round 1 ran with the stage before that commit; round 2, which made no edit, ran with it. The
commit was made while round 1 was routing, and OpenROAD reads its script as it runs, so round 1's
session read the edited file after its last line and stopped with an error once it had written
its database and status; the make stopped with it (04:36). Rounds 2 onward ran by the loop's
commands outside make, and the stamps of the loop and of the clock tree stage were then brought
up to date, since ``flow/blustery_det/clock_balance.tcl`` is an input of both. The clock tree
stage works on estimated wires, where the correction is 0, so its path is unchanged. Run R9, a
make from an empty build folder, runs round 1 with the corrected trials.

The late change's top
---------------------

The late change's top ran its first ECO round on the first top's database before the top's
sign-off had ended. Its input met every target but one:

.. code-block:: text

   6_eco round 1 input: 272 sample pins, hold 29.50 to 94.65 ps, setup 15.73 to 200.45 ps, 0 below 25 ps of hold
   6_eco round 1 input misses: sample pin setup 15.73 ps

The pin was collector 2's ``smp_data[47]``, behind two delay cells that the closed top's loop had
put there for the hold that the closed collector's view asks. The late change's collector asks
less hold and more setup at that pin, and the loop's rounds only add delay, so round 2 found the
pin at 14.68 ps again and the check round would have failed. The loop was stopped. Each ECO
round now swaps the delay cells in front of a sample pin below its setup margin for small
buffers while its estimated hold stays at 28 ps (commit caafbcb). A probe on round 1's database
swapped one cell and found +66.19 ps of setup at SS and +77.05 ps of hold at FF at the pin.

On the new top's database the late change's top met every target in its first round, with the
late change's collector views, so its loop ended without an edit and its database is the
closed top's:

.. code-block:: text

   6_eco round 1 input, slow corner: setup 16.92 ps, hold 21.91 ps
   6_eco round 1 input, fast corner: setup 204.15 ps, hold 8.19 ps
   6_eco round 1 input: 272 sample pins, hold 26.44 to 71.19 ps, setup 71.38 to 207.84 ps, 0 below 25 ps of hold
   6_eco round 1: the input meets every target, so the loop ends here

Where R8 ended
--------------

A make with the four sign-offs left out (``-o``) then built the final databases, GDS and views of
both tops and ran the project's own checks on them. Each passed and rejected its damaged input:

.. code-block:: text

   check_top_floorplan: 176 passed, 0 failed (top)
   check_floorplan: 32 passed, 0 failed (collector)
   scan_shift: 7 passed, 0 failed (collector)
   top_scan_shift: 29 passed, 0 failed (top and the late change's top)
   four_state_reset: 16 passed, 0 failed
   collector_assertions: 12 passed, 0 failed

The sign-offs of the top and of the late change's top were started with ``--record`` (05:56 and
06:08), since ``record`` compares with release 1.0's rows. Every class that they had printed by
06:27 had passed, the top's up to ``lvs`` and the late change's top's up to ``mutants``. The
machine that held R8's build folder was then replaced, and the folder, with the databases, the
runs' reports and the logs, was lost with it. Neither run gave a verdict, and flat timing did
not run. R8 signs off the collector and the late change's collector only; run R9 builds both
levels again from an empty build folder.

Stale-drop probe
----------------

No run of R7 reached the top's stale drop (``rtl/haze_buffer.sv``, ``else if (drop_stale)``).
To see whether the top bench depends on it, a clone of commit 3e30c79 had the drop disabled
(``assign drop_stale = 1'b0;``) and ran sign-off's ``design`` and ``bench`` on the top:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 28 s

So no top test needs the drop, and it stays listed as unexercised in the integration notes
(section What has not been run).

Results
-------

Collector and the late change's collector (``make -k -j3 signoff`` and the runs named below):

.. code-block:: text

   check_floorplan: 32 passed, 0 failed
   scan_shift: 7 passed, 0 failed
   scan_shift_fails: the broken chain was rejected
   scan_chain_lengths_fails: the cut chain was rejected
   SIGNOFF PASS collector_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both sign-offs were run once more with ``--record`` (each passes, with ``record`` not
applicable), which wrote their figures into ``runs/signoff.csv``, and the collector's plain
sign-off was then run again on the same build and passes with 29, its ``record`` compared with
the new rows.

.. list-table:: Table 1: Collector sign-off, release 1.0 and R8
   :header-rows: 1

   * - Figure
     - Release 1.0 (C8)
     - R8
     - Late change's collector, R8
   * - Setup, SS
     - +22.688 ps
     - +26.011 ps
     - +15.087 ps
   * - Hold, FF
     - +2.712 ps
     - +3.047 ps
     - +2.177 ps
   * - Cells after synthesis (sign-off's count)
     - 57,005
     - 56,409
     - 58,003
   * - Placed cells
     - 58,580
     - 58,133
     - 61,099
   * - Power in the workload
     - 37.42 mW
     - 37.55 mW
     - 38.29 mW
   * - Static drop
     - 0.61%
     - 0.72%
     - 0.72%
   * - Port skew, clock pin slew
     - 21.5 ps, 28.8 ps
     - 22.3 ps, 29.17 ps
     - 19.7 ps, 24.86 ps
   * - DRC
     - 0 markers outside the stock classes
     - 0 (52 of 260 windows)
     - 0
