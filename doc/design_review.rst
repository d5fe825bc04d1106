Blustery-DET design review
==========================

The plan in *Blustery-DET specification* was reviewed against the
requirements before design work began. Each finding is a fault shown by a
concrete failing case, and the plan was changed to fix it. R1 to R14 come
from the review of the architecture, and R15 to R18 from a second reading of
the plan. R19 to R29 were found later, by the testbenches, the flow and
sign-off. R30 to R37 come from the review of the top's redesigned clock
distribution, and R38 to R41 from the review of the late change. R19 to R23 and R25 to R29 were fixed in the RTL, the floorplan, the
clock tree or the ECO stage without a change to the architecture, and R24
adds one scan chain to the top.
The last column names the testbench run or flow run that covers the case. It
says which run covers the case, not whether that run has passed.
Runs R8, R9 and R10 run, on the mended design, the sign-off runs, flat timing
runs and own checks that ``make -k signoff`` contains. They have signed off the
collector (R8, R9 and R10) and the late change's collector (R8 and R9), and the
bench cases named in the last column ran there inside sign-off's ``bench``
check (the top's cases in the bench runs of R7). The top's sign-off, flat
timing and the late change's top have not passed on the mended design: no
build of it has reached them (run records of R8, R9 and R10). The per-stage
flow runs named in the last column (for example the trunk delay tables) were
not repeated by R8, R9 or R10 apart from the stages that make rebuilds.

.. list-table:: Table 1: Findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A crossing reaches the exclusion counter two cycles after its sample
       entered the guard line. With a line of G entries, the samples G and
       G − 1 cycles before the crossing were already counted. The window
       was also given in samples while the line moves every cycle.
     - The line is G + 2 entries deep, and the window is counted in cycles,
       invalid ones included.
     - Collector bench, test=guard
   * - R2
     - High
     - An unarmed bin was prepared at once while the Prepare read bin
       b + 1. After the first unarmed bin all later bins were unarmed, and a
       reversing encoder never armed at all.
     - At every boundary, armed or not, the engine first prepares bin b + s,
       with s the last step seen. Only the unarmed bin itself is lost.
     - Collector bench, test=arming. Top bench, test=arming.
   * - R3
     - High
     - A short bin at a dithering bin edge closed a new snapshot about
       G + 4 cycles later while the previous Update still read the old one.
       The Update mixed two bins' totals and could pin a threshold at
       65,535.
     - The snapshot has a full flag. The Update copies its operands in its
       first cycle and frees it. A close that finds it full, or that closes
       an unarmed bin, loads nothing, and a lost armed bin is counted.
     - Collector bench, test=short_bins, with every touched map entry
       compared against the model
   * - R4
     - High
     - A register-port reset cleared the top's side of the handshake while a
       collector request (a Host job behind an Init, about 260 cycles) was
       outstanding. Its late ``cfg_ack`` answered the next access, and each
       later access to that collector was one answer behind.
     - The ``clk`` side drains the outstanding request and discards its
       answer, and the port accepts nothing until it is clear. The
       specification bounds the collector answer at 300 cycles.
     - Top bench, test=port_reset
   * - R5
     - High
     - Registers and engines behind clock gates that open only on writes or
       jobs saw no clock edge in reset, so their synchronous reset never
       acted. Lanes left reset running with old K, C and offsets.
     - The clock-gate wrapper ORs the reset into the enable.
     - Collector bench, test=reset. Top bench, test=core_reset and
       test=both_resets. The same runs on the netlists from random starts
       in sign-off.
   * - R6
     - High
     - The register-port reset, synchronized only to ``clk_reg``, held
       ``dma_valid`` and the samples. It released at any phase of ``clk``
       and reached the collectors in different cycles.
     - A register-port reset alone stops only the register port. A reset
       that acts in the other domain passes a two-flop synchronizer there.
     - Clock-domain crossing check. Top bench, test=core_reset,
       test=port_reset, test=both_resets, and test=reset_sweep at two
       phases of ``clk_reg``.
   * - R7
     - High
     - Utilization was taken as cells over the core less the SRAMs. Counted
       as the tools count it, the 115 µm outline was at 65 to 68%, and the
       20 µm lane channels would have been near 90% with no room for the
       late change.
     - 53% is (cells + SRAMs) over the core, and the floorplan derives the
       collector's width from its synthesized area at that utilization.
       R23 gives the size that followed.
     - Floorplan check in CI (utilization at the floorplan, channel density
       after placement), collector placement at G = 16
   * - R8
     - Medium
     - The reducers passed on only an OR of their flags, so a record's
       16-bit segment mask could not be built.
     - Each reducer forwards its four flag bits.
     - Top bench, test=defects
   * - R9
     - Medium
     - Haze words carried no bin or collector number, and a nearly full
       buffer could take two of a bin's four words. The host would misplace
       every later word.
     - One word per closed bin in order from each collector. The top writes
       a header entry and the four words, all or none, and counts dropped
       bins.
     - Top bench, test=haze and test=buffer
   * - R10
     - Medium
     - The variance as mean square less the squared truncated mean was
       biased up by as much as 78 at a haze of 10,000, tripling small
       sigmas, and could wrap below zero to a huge value.
     - The variance is (n·Q − S²)/n², exact and clamped at 0. The Update
       takes 200 cycles and the minimum bin length is 320 cycles.
     - Lane model self-test. Collector bench, test=variance.
   * - R11
     - Medium
     - The SRAM inputs need 55 ps of hold at the fast corner against about
       37 ps of clock-to-output. Two to five hold buffers on each of the 552
       inputs of a collector would push it well past its planned size.
     - Each map SRAM is clocked about 40 ps early. The placed count is
       compared with the estimate once G is set, and the plan is corrected
       if they differ.
     - Collector clock tree run (hold buffers on SRAM inputs). Cell counts
       by stage from the collector synthesis and placement at G = 16.
   * - R12
     - Medium
     - The collector's drop analysis feeds every M6 strap, but the top's M8
       straps at a coarser pitch fed one strap in five. Neither level's
       analysis covered the rails in between.
     - Over the collectors the top's M8 straps lie on every collector M6
       supply strap.
     - Top power grid run with its via-stack check. Top IR drop run.
   * - R13
     - Medium
     - Top cells in the 10 µm channel and the north margin (position
       registers, sample buffers) had no rails.
     - The top's rails and M5, M6 straps cover each area where the top
       places cells.
     - Grid check. Unconnected-supply check on the top floorplan in CI.
   * - R14
     - Medium
     - At G = 48 the collector has over 8,000 flops, which four chains of
       2,000 cannot hold, and the late change cannot add scan pins.
     - The collector has six chains.
     - Scan shift simulation through every chain
   * - R15
     - High
     - A map access to a running lane waited for a Host job, which runs only
       on a stopped lane, so ``cfg_ack`` never came. With one request
       outstanding, every later access hung, including the write that would
       stop the lane.
     - A map access to a running lane is answered at once. A read returns
       0, a write is ignored, and the lane's MAP_BUSY bit is set.
     - Collector bench, test=map. Top bench, test=registers.
   * - R16
     - High
     - When one collector skipped a bin (its queue of closed bins was full)
       while the others sent it, the top combined bin b from three
       collectors with bin b + 1 from the fourth, and all later haze
       packets mixed bins.
     - Each haze word carries a tag and its bin. Each collector has a
       close-event queue and the top one queue per collector. Heads with
       older tags are dropped, and each drop is counted. The tags order
       words only while they are less than 128 closes apart. A collector
       drops a close event 64 closes after its close, and the top drops a
       head that its own close count leads by 128 or more, so the tag
       compare always orders the heads.
     - Collector bench, test=short_bins (close-event queue full) and
       test=engine (a head event that waits 64 closes is dropped, and
       later closes reach the haze port). Top bench, test=haze (collectors
       that drop different tags; collector 3 alone through 8,000 cycles of
       bins of 1 to 12 cycles, after which every close reaches the host),
       and in every top run the check that no haze packet is written 128
       or more closes after its close. The top's drop of a stale head is
       reached by no run (*Blustery-DET integration notes*, section What
       has not been run).
   * - R17
     - Medium
     - The meaning of a cycle without a valid position word was undefined.
       A bin unit that took ``pos_word`` in a cycle without ``pos_valid``
       would compute a bin from whatever the word held, and each such cycle
       could close a short bin.
     - The last valid word is held. ``bin_valid`` is low only before the
       first valid word after a core reset.
     - Top bench, test=position
   * - R18
     - Medium
     - The top's drop analysis had no stated current for the collectors,
       whose supply pins it feeds, so the top's 2.0% could not be checked.
     - Each collector's power comes from its own workload run and is
       applied at its supply pins in the top's drop analysis, as the
       sign-off does by default for a hardened block.
     - Top power and IR drop runs, with the collector runs' power
   * - R19
     - High
     - A lane stopped while its Update waited for the engine, then started
       again before the Update was dropped. The Update that the stop should
       have dropped then ran and wrote the map.
     - A stop that finds the snapshot full marks the waiting Update as
       cancelled, and a restart does not clear the mark. The Update is
       dropped as not updated, in close order.
     - Collector bench, test=run_changes and test=stops
   * - R20
     - Medium
     - A second INIT write to a lane whose Init was running queued another
       Init. A Host write that waited behind the first Init ran next, and
       the second Init then overwrote it.
     - An INIT write to a lane whose Init is running or waiting is ignored.
     - Collector bench, test=map and test=run_changes
   * - R21
     - High
     - A lane stopped between a boundary and the close of the previous bin.
       At the close it either counted that bin in LOST or, when restarted
       in time, loaded a snapshot that held only the samples taken before
       the stop.
     - The armed marks of the bins on their way to the close are cleared
       in every cycle in which the lane is stopped, so such a bin is neither
       loaded nor counted.
     - Collector bench, test=stops
   * - R22
     - High
     - The haze buffer's tag compare and its SRAM write each took a path
       from queues spread across the die to the SRAM at its east end in one
       cycle, and the top placement missed timing by 348 ps.
     - The queue heads are registered beside the compare, each pop beside
       its queue, and each SRAM write in front of the SRAM. Only the time at
       which a haze packet appears changes at the ports.
     - Top placement run
   * - R23
     - Medium
     - The collector came out at about 57,000 cells against the estimate of
       24,000, and the smallest legal G could not bring it near that. At the
       planned 145 × 124 µm outline the block would have been at about 70%
       utilization instead of 53%.
     - No change to the architecture. The collector outline and the die
       were enlarged from the synthesized area, and the specification gives
       the corrected sizes.
     - Collector synthesis and placement at G = 16. Top synthesis and
       placement.
   * - R24
     - Medium
     - The top's own logic has 4,805 flops on ``clk``. The plan gave it two
       ``clk`` chains of at most 2,000 flops, and the first scan stitching
       made them 2,402 and 2,403 long.
     - The top has three ``clk`` chains (``scan_in`` and ``scan_out`` bits 24
       to 26) and its ``clk_reg`` chain moves to bit 27, so the die has 28
       scan inputs and outputs. The collector's pins are unchanged.
     - Top floorplan check (chain lengths), top placement with scan
   * - R25
     - High
     - The tree builder put the collectors' clock pins on one macro tree
       with the top's 26 clock gates and balanced the top's registers to
       the collectors' inner insertion delay with delay buffers: the top's
       registers arrived at 941 ps on average at the slow corner, spread
       over 320 ps, and hold repair ran out of buffers (RSZ-0060). With
       the collectors on a trunk of their own and a root delay chosen at
       the slow corner only, the collectors' registers came 60 ps after
       the top's at the fast corner, so the sample paths, which have 50 ps
       between the two levels' budgets, could meet neither setup nor hold.
     - The plan's intent is unchanged, and its clock section describes how
       it is built: a repeated trunk to the collectors, the mean register
       arrival written beside each collector view, and a root delay chosen
       for the worse of both corners.
     - Top clock tree runs T4 and T5. Flat timing across both levels.
   * - R26
     - Medium
     - The top's SRAMs stood on the core's south edge, off the M4 track
       pitch that the collector uses, and the router found no path to the
       haze SRAM's clock pin (DRT-0255).
     - No change to the architecture. The SRAMs stand on the M4 track pitch.
     - Top routing run T5
   * - R27
     - High
     - The clock tree stage balanced the collectors against the top's
       registers on placement estimates. Routed and extracted (with the
       trunk's nets named apart from their drivers), the collectors'
       registers arrived 115 ps after the top's at SS and 87 ps at FF in
       run T6, and 146 and 100 ps in T7, where the estimate gave about 10:
       the estimate puts the top's register tree about 14% slower than
       routing does, and the trunk a little faster.
     - No change to the architecture. The ECO stage measures the lag on
       the extracted wires, adds buffer stages at the root of the earlier
       tree while setup across the collectors' pins keeps 5 ps, and mends
       the remaining hold misses with delay cells.
     - Top ECO stage of run T7. Flat timing across both levels.
   * - R28
     - Medium
     - Sign-off's well check at the top counted as taps only the tap master
       that the top placed (TAPCELL_ASAP7_75t_R), so all 1,568 n-wells of
       the four collectors, tapped by TAPCELL_ASAP7_75t_L, were reported
       in run T5 although each holds taps.
     - No change to the architecture. Both levels place
       TAPCELL_ASAP7_75t_L.
     - Top sign-off of run T7 (``lvs``)
   * - R29
     - Medium
     - In gate-level runs of the top from a random or all-ones start, the
       collector's assertions fired at the first clock edge, because
       ``reset_n`` starts high before the reset reaches the collector.
     - No change to the architecture. The assertions are judged only once
       the collector's reset has acted (commit dfc2477), and since run T8's
       gate-level miss only once ``reset_n`` has been low at 4 clock edges in
       a row, so that a one-cycle pulse from a random start does not arm them.
     - ``scripts/collector_assertions`` (with the one-cycle pulse cases);
       top ``gatesim`` on run T8's final netlist
   * - R30
     - High
     - The redesigned top clock matched mean arrivals, but hold is checked at
       each port register. At FF with both means at 142.2 ps, a
       collector-to-top hold path has about 19 ps of slack, so a flag
       register one tree stage (about 17 ps) early, or a 10 ps balance
       error, leaves it near zero. In column 3 the mean was set by the
       fusion and stream registers, not by the registers on the ports.
     - Each tap drives a boundary root of its own for the registers on its
       collector's ports, balanced against the mean of the collector's port
       registers, which its view now gives with their spread. The other
       registers take the column root. The routed ECO puts delay cells at
       the receiving register of each hold path below 10 ps.
     - Top run T8 (clock tree report, routed ECO rounds), top sign-off
       (``slack``), ``scripts/flat_timing``
   * - R31
     - High
     - A post-route loop that adds or removes one stage a round cannot
       settle: one BUFx12f stage moves 22.7 ps at SS and 11.5 ps at FF, the
       window that keeps both corners within 10 ps is about half a stage
       wide, and three one-stage rounds correct at most 68 ps, against the
       130 ps that T7's balance was off once routed.
     - Each round steps a chain by trial on the extracted wires, as many
       stages as the lag needs, and stops when a step no longer lowers the
       worse corner's lag. A round with nothing to change ends the loop. A
       lightly loaded stage scales as the collector's port registers do
       (1.86 against 1.85 from FF to SS), so a chain that matches at SS
       matches at FF.
     - Top run T8 (routed ECO rounds)
   * - R32
     - High
     - The sample ports run from the die pin straight into the collector,
       so no top register shares their capture clock. With the trunk about
       as long as T7's, the 5% derate on the whole capture clock (about
       34 ps at SS) was taken to leave T7's 57 ps setup miss in place.
     - No change to the budget. T7's miss came from collector registers
       clocked 133 ps ahead of the top's, which the input delay counts from.
       With the boundary roots balanced, the sign-off of run T8's routed
       database meets setup at every corner, the sample ports included, and
       flat timing gives +136.2 ps on them at SS.
     - Top run T8 (clock tree report), top sign-off (``slack``)
   * - R33
     - Medium
     - The top SRAMs' 40 ps clock lead had no corner. Set at SS, it shrinks
       to about 21 ps at FF, and the SRAM input hold becomes about −7 ps.
     - The lead is set at FF (40 ps, about 70 ps at SS), and each SRAM is
       fed from the tree net that gives it, through BUFx4f stages at most
       30 µm apart.
     - Top run T8 (clock tree report), top sign-off (``slack``)
   * - R34
     - Medium
     - A delay chain on one collector's branch makes that collector and its
       column later than the other three by at least one stage, which breaks
       the sample inputs' common budget and the paths between columns.
     - No stage stands on a collector's branch. Every chain is in front of a
       top root buffer.
     - Top run T8 (clock tree report)
   * - R35
     - Medium
     - Columns split by x cut through the top's own groups. Two connected
       fusion registers either side of x = 604.5 µm share the clock only to
       the split above them, and the derate on the rest costs about 18 ps of
       hold at FF. A register on the ports of two collectors had no defined
       tap.
     - Registers on a collector's ports are assigned by netlist, and one on
       two collectors' ports stops the clock tree stage. Registers behind a
       clock gate follow the gate. The remaining paths between columns are
       top paths, and get hold repair at the clock tree, route and ECO
       stages. The top's groups were not assigned whole to one column,
       because each of them spans several columns once placed.
     - Top run T8 (clock tree, route and ECO reports), top sign-off
       (``slack``)
   * - R36
     - Medium
     - The plan did not say whether ``clk_reg`` flops share scan chains with
       ``clk`` flops, whose link would need about 600 ps of hold repair or go
       untimed.
     - No change. The chains are stitched within one clock domain (chain 27
       holds the 93 ``clk_reg`` flops), which the Clocks section now states.
     - ``scripts/check_top_floorplan``, ``scripts/top_scan_shift``
   * - R37
     - Low
     - Nothing fixes the layers of the trunk's branches. A branch routed on
       M4 instead of M6 is about 12 ps slower, so the four taps would not be
       clocked together, and the loop, which compares each root with its own
       collector, would not see it.
     - No per-net layer range exists in the router, so the trunk keeps the
       clock nets' M4 to M7 with its non-default rule. Each ECO round prints
       the four collector clock pins' spread on extracted wires.
     - Top run T8 (routed ECO rounds)
   * - R38
     - High
     - With the tail threshold at half the detection threshold (F = 128), a
       background rise of 1σ made about 26% of samples tail crossings, each
       excluding its guard window, so no sample was left and the haze map
       stopped updating for good (0 of 500 updates, 1,304 flags, against
       500 updates and 6 flags at F = 0).
     - A tail crossing now counts only while it continues an unbroken run
       above the tail threshold that a detection crossing began at most R
       cycles before (R = TAIL[15:8], reset 0). The reviewer's rule of a
       plain R-cycle window still stopped the updates after a 3σ rise, so
       the stricter rule was taken.
     - Late change bench (eco/tb.patch, background rise test); reference
       model runs of the patched model
   * - R39
     - High
     - In a quiet background the samples kept were cut off at the tail
       threshold, so the noise estimate fell, which lowered the threshold and
       cut off more samples. At F = 128 the threshold settled at 3.48σ
       instead of 3.97σ and false flags rose about twelvefold.
     - Covered by the run rule of R38: with R = 48 and F = 128 a quiet
       background keeps the threshold and flag count of F = 0. The section
       gives the usable range (F from 128 to 255 at the reset K).
     - Late change bench; reference model runs of the patched model
   * - R40
     - Low
     - The claim that the reset value gives the frozen outputs bit for bit
       fails on the scan ports, because the new flops lengthen the chains.
     - The claim is limited to the functional mode, and the section gives
       the ECO's chain lengths (two of 1,294 flops and four of 1,295).
     - Late change equivalence and scan shift runs
   * - R41
     - Low
     - "A write in mid-bin first reaches the second bin after it" was false
       for a write acknowledged before the Prepare reads the field, and for
       a write followed by clearing and setting RUN in the same bin.
     - The write rule is stated by cycle, including the RUN case, and the
       interface's outcome table has rows for both fields.
     - Late change bench (mid-bin write tests)

Two points were checked and kept as they were. The 10 µm channel above the
keep-out carries about 285 nets against about 340 horizontal tracks. This is
tight, so the first top placement must show the channel's congestion map. The
cell count is set from the first synthesis, as the requirements ask, and R11
and R23 cover the growth after it.

A later change to the architecture is reviewed in the same way, and its
findings are added to this table.

Known weakness
--------------

The reference model and the RTL disagree in one case, which only bins far
below the minimum length can reach. When a lane is stopped while an Update
waits, the RTL keeps the snapshot full until it has dropped that Update, and
an armed bin that closes in between is counted in LOST. The model frees the
snapshot at the stop instead. No test covers this window.

In the late change, the reference model takes the fraction F when the
Prepare job starts, while the RTL takes it in the Prepare's 33rd cycle, as
the specification states. The interface leaves the outcome of a write in
that window free, and the late change's tests avoid it. The top case
``tail_resets`` of the late change passes in direct bench runs but has no
run slot in a sign-off configuration yet.

The collector's assertions are judged once the collector has seen its reset (R29). In the
gate-level runs of T8's final netlist from the random start of seed 3, the reset copy that drives
the collector's reset_n was low for one clock edge before the synchronizer had settled, which
armed the assertions while the request registers still held random values, and the request
assertion fired at 2 ns. The flag is now set only after 4 low edges in a row. With that change,
the top's ``gatesim`` on T8's final netlist passes from every start, and
``scripts/collector_assertions`` passes its pulse cases, which fail on the former gating.
