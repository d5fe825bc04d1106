R1: the release bars on every level
===================================

With every level signed off and ``signoff/pending`` empty, R1 ran ``signoff run --release`` on
each of the four sign-off configurations, on the databases that the sign-off runs judged: the
closed collector (T11's build, which C9 repeats byte for byte) and top (T12) from the project's
root at commit b1ee58b, and the collector ECO (E4) and the top with it (E5) from the patched copy
that ``make eco-source`` writes. Each ran in a folder of its own, so that the sign-off runs'
folders, which flat timing reads, stay as they were.

.. code-block:: text

   signoff run signoff/collector.toml --release -j 6 --out build/signoff/collector_release
   signoff run signoff/blustery_det.toml --release -j 10 --out build/signoff/blustery_det_release
   cd build/eco/src && signoff run signoff/collector_eco.toml --release -j 5 --out .../build/eco/signoff/collector_eco_release
   cd build/eco/src && signoff run signoff/blustery_det_eco.toml --release -j 8 --out .../build/eco/signoff/blustery_det_eco_release

The closed levels ran at the root, where ``lock`` compares the limits files with the locked
ones. In the patched copy ``lock`` is not applicable, as in E4 to E6. The ``record`` check
compares each run's main figures with ``runs/signoff.csv``. No configuration lists a
``[[fault]]``, so ``faults`` had nothing to plant.

.. list-table:: Table 1: ``signoff run --release``
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Time
   * - ``collector``
     - SIGNOFF PASS, 29 passed; N/A: frozen, antenna, rebuilt, levels, faults
     - +22.688 ps
     - +2.712 ps
     - 13 min
   * - ``blustery_det``
     - SIGNOFF PASS, 30 passed; N/A: frozen, antenna, rebuilt, faults
     - +14.917 ps
     - +9.349 ps
     - 58 min
   * - ``collector_eco``
     - SIGNOFF PASS, 29 passed; N/A: lock, antenna, rebuilt, levels, faults
     - +15.538 ps
     - +2.872 ps
     - 15 min
   * - ``blustery_det_eco``
     - SIGNOFF PASS, 30 passed; N/A: lock, antenna, rebuilt, faults
     - +17.244 ps
     - +10.015 ps
     - 63 min

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 450 s
           note: survivor 10 (all): rtl/stream_merge.sv:92: u_haze_buffer.queue[0].u_haze_queue.entry[0].u_entry_gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_stream_merge.skid_valid
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blustery_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS collector_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 393 s
           note: survivor 10 (all): rtl/stream_merge.sv:92: u_haze_buffer.queue[0].u_haze_queue.entry[0].u_entry_gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_stream_merge.skid_valid
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blustery_det_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every figure equals the one that the level's sign-off run recorded. The first attempt at the
ECO top's run stopped at once on every check (``there is no file designs/blustery_det_eco.json``):
``make eco-collector-signoff`` had just written the patched copy again, and the top's design
file is written there by ``eco-top-signoff``'s own rule. The file was made with that rule and the
run started again. An earlier attempt at the closed top's run was ended by the kernel's
out-of-memory killer after about 50 minutes, while two collector sign-offs ran beside it; it was run
again with one.

What the release runs do not show
---------------------------------

Release 1.0 needs, besides these bars, one ``make -k signoff`` from a clean checkout of its
commit. That has not been run in one piece (README, section Status), so release 1.0 is not
made, and these runs stand as the release bars of the databases that the per-stage builds made.
