E6: the late change's top, with a tail on segment 14 and the ECO's own chain lengths
=====================================================================================

E6 closes the two misses that E5 left in the late change, on E5's databases, which do not
change: the top bench gave segment 14 no tail, so one mutant survived, and the scan shift checks
read the closed collector's chain lengths, which the ECO changes. Neither fix touches the RTL,
the layout or the frozen benches.

Segment 14's tail
-----------------

The top case ``tail_resets`` (``model/gen_top_cases.py`` in ``eco/tb.patch``) runs in two parts
around a core reset. The first part keeps segment 14 (collector 3, lane 2) out of RUN while its
map read waits behind its Init, and the second runs with every TAIL field at its reset value 0,
so that segment never saw a tail crossing (E5 record, section Surviving mutant). In E6 the
second part writes segment 14's TAIL field again before RUN (window 100 cycles, fraction
0xFF), reads it back, and gives that segment four tails of its own in successive bins, which
cross the detection threshold by 100 to 400 and fall at 2 to 8 a cycle, so that each passes
TT inside its window. The other fifteen segments still run with F and R at 0. ``start_again`` takes the
writes before RUN as ``start`` already did. The case grows from 25,628 to 25,778 cycles and from
439 to 445 events; the generator writes the three case files again, and ``eco/tb.patch``
carries them with the generator. The frozen benches and cases do not change.

``signoff run signoff/blustery_det_eco.toml --only lock,design,bench,coverage,mutants -j 6`` in
the patched copy (``build/eco/rtlcheck_top``) gives:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 307 s
           note: survivor 10 (all): rtl/stream_merge.sv:92: u_haze_buffer.queue[0].u_haze_queue.entry[0].u_entry_gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_stream_merge.skid_valid

and in its ``mutants.csv``:

.. code-block:: text

   6,all,caught,test=tail_resets,"rtl/lane.sv:231: u_collector3.g_lane[2].u_lane.above_tail stuck at 1 in 'counted_s2 && above_tail', in the logic of u_collector3.g_lane[2].u_lane.tail_crossing_s3"

E5's survivor is caught by ``tail_resets``. The one survivor left, mutant 10, is the closed
top's: the synchronous reset of ``stream_merge``'s skid register held off, which T12's
mutation run keeps too and which the README's section Surviving mutants explains. Sign-off finds
mutants 15 and 106 equivalent. The full sign-off run below gives the same verdicts for every
mutant (mutant 6 caught by ``tail_resets`` there too); which test is named for a caught mutant
differs between the two runs.

Chain lengths of the ECO
------------------------

The collector ECO stitches each new scan flop into the chain of its nearest flop of the same
clock, so the stitching stage's log no longer gives the ECO's chain lengths.
``scripts/scan_chain_lengths.tcl`` traces each chain in a database from ``scan_in[k]`` through
SI and QN pins, and through buffers and inverters, to ``scan_out[k]``, and writes the lengths in
the stitching log's form, with the first and last flops. It fails, and writes no file, if a
chain branches or does not end at its port, or if any scan flop is off the chains. The tracing
procedures are those of the collector's floorplan check, now in ``scripts/scan_trace.tcl`` for
both. ``scripts/scan_shift`` and ``scripts/top_scan_shift`` (and their failing runs) take the
collector's lengths from ``SCAN_CHAIN_LOG`` and ``COLLECTOR_CHAIN_LOG`` when they are set, and
from the stitching log otherwise. The make rules in ``eco/rules.mk`` and ``eco/top.mk`` write
``build/eco/collector/reports/scan_chains.log`` from E4's final database and hand it to the
checks (``eco-collector-scan-shift``, ``eco-top-scan-shift`` and their ``-fails`` targets, all
in ``make signoff``).

On the closed collector's final database the trace gives the stitching log's six lines byte for
byte. On E4's final database:

.. code-block:: text

   scan_chain_lengths: Chain 0: 1289 flops, g_lane\[0\].u_lane/det_flag$_SDFF_PN0_ to u_events/haze_data\[2\]$_SDFF_PN0_
   scan_chain_lengths: Chain 1: 1291 flops, u_events/haze_data\[14\]$_SDFF_PN0_ to g_lane\[1\].u_lane/det_excess\[14\]$_SDFF_PN0_
   scan_chain_lengths: Chain 2: 1318 flops, u_bins/bin_s0\[2\]$_DFF_P_ to g_lane\[2\].u_lane/u_accumulator/exclusion_count\[0\]$_SDFFE_PP0P_
   scan_chain_lengths: Chain 3: 1323 flops, g_lane\[2\].u_lane/det_excess\[13\]$_SDFF_PN0_ to u_events/haze_data\[45\]$_SDFF_PN0_
   scan_chain_lengths: Chain 4: 1307 flops, u_events/haze_tag\[1\]$_SDFF_PN0_ to u_registers/address_q\[6\]$_DFFE_PP_
   scan_chain_lengths: Chain 5: 1240 flops, u_registers/cfg_rdata\[22\]$_SDFF_PN0_ to u_registers/register_write_data\[31\]$_DFFE_PP_
   scan_chain_lengths: wrote 6 chains, 7768 scan flops, to build/eco/collector/reports/scan_chains.log

With these lengths the scan shift checks pass on the ECO'd design, and their failing runs, which
cut chain 2 of the collector (chains 2, 8, 14 and 20 of the top) and chain 25 of the top,
reject the cut copies (``make eco-collector-scan-shift eco-collector-scan-shift-fails
eco-collector-chain-lengths-fails eco-top-scan-shift eco-top-scan-shift-fails``):

.. code-block:: text

   PASS flop count: 7768 flops in the netlist, all on the chains
   PASS chain 3: 1323 flops, 64 bits out      inverted
   scan_shift: 7 passed, 0 failed
   scan_shift_fails: the broken chain was rejected
   scan_chain_lengths_fails: the cut chain was rejected
   PASS flop count: 4898 top flops on chains 24 to 27, 7768 in each of the 4 collectors on their six chains
   top_scan_shift: simulation took 824 s, 1840 SRAM warnings in build/checks_own/top_scan_shift_eco/simulation.log
   top_scan_shift: 29 passed, 0 failed
   top_scan_shift: 24 passed, 5 failed
   top_scan_shift_fails: the broken chains were rejected

``scripts/scan_chain_lengths_fails`` disconnects the SI pin of chain 2's first flop in a copy
of E4's database, and the writer then fails on that chain and on the 1,318 scan flops left off
the chains, and leaves no file:

.. code-block:: text

   scan_chain_lengths_break: disconnected the SI pin of u_bins/bin_s0\[2\]$_DFF_P_
   scan_chain_lengths: FAIL chain 2: 0 flops, does not end at scan_out[2]
   scan_chain_lengths: FAIL 6450 of 7768 scan flops are on a chain

Sign-off
--------

``signoff run signoff/blustery_det_eco.toml --record -j 10``, run again in the patched copy on
E5's databases with the new case, passes in 1 h 2 min:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 363 s
           note: survivor 10 (all): rtl/stream_merge.sv:92: u_haze_buffer.queue[0].u_haze_queue.entry[0].u_entry_gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_stream_merge.skid_valid
   PASS  frozen       5 of 5 items passed, 317 s
   PASS  slack        36 of 36 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 3263 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_gsps=16 synth_cells=19439 die_area_um2=1.8588e+05 core_area_um2=1.8489e+05 cell_area_um2=3892.9 wire_length_um=3.8208e+05 power_mw=177.91 period_ns=1 setup_slack_ns=0.017244 hold_slack_ns=0.010015 timed_endpoints=21428 exceptions=14 excepted_endpoints=352 max_delays_ns=1
   SIGNOFF PASS blustery_det_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every figure equals E5's, since the layout did not change, and the record in
``runs/signoff.csv`` is unchanged. As in E5, ``lock`` is not applicable in the patched copy,
whose limits files are unchanged copies of the locked ones. ``scripts/flat_timing`` on this run's netlist and parasitics
and E4's collector run gives E5's figures again in all four sessions:

.. code-block:: text

   flat_timing: func SS setup WNS 6.98 ps, hold WNS 10.36 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 227.76 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.36 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.21 ps, hold WNS 2.87 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed

Before and after
----------------

.. list-table:: Table 1: The late change's open items, E5 and E6
   :header-rows: 1

   * - Item
     - E5
     - E6
   * - Top mutation run
     - passes with survivors 6 (test gap) and 10 (the closed top's)
     - passes with survivor 10 only; mutant 6 caught by ``tail_resets``
   * - Collector scan shift on E4
     - 1 passed, 6 failed (closed collector's lengths)
     - 7 passed, 0 failed; failing run rejects the cut chain
   * - Top scan shift on E5 and E4
     - failed (closed collector's lengths); 29 passed only in an uncommitted probe
     - 29 passed, 0 failed; failing run rejects the five cut chains
   * - Chain lengths of the ECO
     - traced by hand, not written
     - written by ``scripts/scan_chain_lengths.tcl``; its failing run rejects a cut chain
   * - Top sign-off
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed), the same figures

With both items closed, the late change passes its own sign-off at both levels (E4 and E6), flat
timing across both levels (E5 and again here), the floorplan checks and the scan shift
checks, and its pending row is removed. ``make -k signoff`` has still not run in one piece from
a clean checkout; the README says why.
