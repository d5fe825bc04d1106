R7: four faults of release 1.0 mended in the RTL
================================================

Release 1.0 (commit d724574) showed four faults at its ports, in both levels. Each is mended in
the RTL and in the model, and each has a test in the project's own benches that fails on the
RTL of release 1.0 and passes on the mended RTL. R7 is sign-off's bench, coverage and mutant
runs on both levels, on the RTL of release 1.0 and on the mended RTL. No layout was run in R7.

Faults and mends
----------------

Register access at a core reset (top, commit 6575211). The ``clk`` side of the register
handshake cleared its answer toggle and data one cycle after the core reset reached it, while
the ``clk_reg`` side learned of the reset two to three ``clk_reg`` cycles later. In between, the
port saw the cleared toggle as an answer and acknowledged the access with data 0, during the
reset. The ``clk`` side now stops answering at once and clears its toggle and data only once
the port's copy of the core reset has come back to it through a new two-flop synchronizer, and
the port takes no answer once it has seen the reset. An access is then either answered with its
true data in the first few ``clk_reg`` cycles of the reset, or discarded and carried out after
it (*Blustery-DET interface*, Table 17).

Ready flag across a stop (collector, commit 03b70fc). The ready flag was cleared only at reset
and at a boundary, so a Prepare that ended before or during a stop armed the next bin after the
restart, from the map and K as they were before the host rewrote them. Clearing RUN now clears
the flag, and a Prepare that ends while the lane is stopped leaves it clear.

Haze word age (both levels, commits 03b70fc and 231a962). A collector's head event could wait
without bound for Updates that Prepares starved, and the top compared heads only when all four
were present, so words more than 128 closes apart met under a tag compare mod 256. A head event
now expires 64 closes after its close and counts in HAZE_DROPS, its lanes' owed results being
discarded, and the top drops a head that its own close count leads by 128 or more as
HAZE_MISMATCH (*Blustery-DET specification*, section Haze words).

Reserved bits of half 1 (collector, commit 03b70fc). A map-window read of half 1 returned the
SRAM's bits [63:56] (or [127:120]), which hold power-up data until the entry is written. They
now read 0.

Tests
-----

The collector bench has a new run, ``engine``, started with Verilator's random initial values
so that the map SRAMs hold arbitrary data. The top bench has the checks in its ``reset_sweep``,
``haze`` and ``registers`` cases, because sign-off allows 12 runs and the top bench had 12.

.. list-table:: Table 1: New checks on the RTL of release 1.0 and on the mended RTL
   :header-rows: 1
   :widths: 16 22 42 20

   * - Fault
     - Run
     - Release 1.0 (first lines of the failure)
     - Mended RTL
   * - Register port at a core reset
     - top ``reset_sweep``, twice (two ``clk_reg`` phases); the fall of ``rst_n`` swept over
       the first 120 ns of an access in 0.5 ns steps
     - ``core reset sweep: 206 phases broke the rules`` (209 at the second phase)
     - pass
   * - Ready flag across a stop
     - collector ``engine``
     - ``lane 0: det_flag 1 det_excess 3840, expected 0 0``, ``3200 flag mismatches in all``,
       UNARMED reads 0 where 2 is expected
     - pass
   * - Haze word age
     - collector ``engine``; top ``haze``
     - ``haze word of close 2 (bin 22 tag 2) leaves 160 closes after its own, at most 64
       allowed``; top ``haze packet of close 1202 (bin 297 tag 178) was written at least 230
       closes after its close``
     - pass
   * - Reserved bits of half 1
     - collector ``engine``; top ``registers``
     - ``map read of lane 0 bin 0 half 1 gives e677c7a9, whose bits 31:24 must read 0`` (28
       of 32 reads); top ``map read 8003 gives e50ca663``
     - pass

Sign-off on the mended RTL
--------------------------

.. code-block:: text

   signoff run signoff/collector.toml --only design,bench,coverage,mutants -j 4 --out build/sg/col_mut
   signoff run signoff/blustery_det.toml --only design,bench,coverage,mutants -j 4 --out build/sg/top_mut

.. list-table:: Table 2: Bench, coverage and mutants
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants (general, control)
   * - Collector
     - 15 of 15, 4.0 GS/s
     - 99.65% (565 of 567)
     - 99.29% (281 of 283)
     - 29 of 30, 20 of 20
   * - Top
     - 16 of 16, 16.0 GS/s
     - 99.16% (1,068 of 1,077)
     - 98.64% (509 of 516)
     - 29 of 30, 20 of 20

The survivors are the two listed in the README (the collector's ``job_bin`` bit 8 and the top's
``stream_merge`` skid reset). The regenerated cases equal the committed ones byte for byte.

What was not covered or run
---------------------------

* In these runs no head ever goes stale at the top: the branch that counts a stale drop
  (``rtl/haze_buffer.sv``, ``else if (drop_stale)``) is not reached, so the top side of the
  haze age mend has no test that needs it.
* The saturation of the collector's HAZE_DROPS count, now written as a sum of up to two drops,
  is not reached by any run.
* The fault 1 check allows an answer in the first 4 ``clk_reg`` cycles of the reset, as Table 17
  does. For K, a write answered in that window and then cleared by the reset reads back like a
  lost write, so within the window the check relies on the answer's timing.
* The gate-level runs, the late change's benches and every layout step were not part of R7.
