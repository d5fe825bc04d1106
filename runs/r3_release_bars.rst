R3: the release bars on run R2's build
======================================

R3 runs ``signoff run --release`` on each of the four sign-off configurations, on the
databases that run R2 built from a clean checkout of commit d724574 (release 1.0) and that R2's
sign-off runs judged. Run R1 ran the same bars on the tops of T12 and E5; R2's tops give the
same DEF as T13 and E8. Each run wrote to a folder of its own, so that the sign-off runs'
folders, which flat timing read, stay as they were. The closed levels ran in R2's clone, where
``lock`` compares the limits files with the locked ones; in the late change's patched copy
under ``build/eco/src`` it is not applicable, as in every ECO run.

.. code-block:: text

   signoff run signoff/blustery_det.toml --release -j 8 --out build/signoff/blustery_det_release
   cd build/eco/src && signoff run signoff/blustery_det_eco.toml --release -j 7 --out .../build/eco/signoff/blustery_det_eco_release
   signoff run signoff/collector.toml --release -j 6 --out build/signoff/collector_release
   cd build/eco/src && signoff run signoff/collector_eco.toml --release -j 5 --out .../build/eco/signoff/collector_eco_release

The two tops ran side by side from 14:30 on 2026-12-28; each collector started as a top ended.

.. list-table:: Table 1: ``signoff run --release`` on R2's build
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
     - +17.750 ps
     - +6.457 ps
     - 59 min
   * - ``collector_eco``
     - SIGNOFF PASS, 29 passed; N/A: lock, antenna, rebuilt, levels, faults
     - +15.538 ps
     - +2.872 ps
     - 17 min
   * - ``blustery_det_eco``
     - SIGNOFF PASS, 30 passed; N/A: lock, antenna, rebuilt, faults
     - +13.825 ps
     - +7.989 ps
     - 63 min

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blustery_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       5 of 5 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blustery_det_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 181 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS collector_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every figure equals the one that the level's sign-off run in R2 gave and ``runs/signoff.csv``
holds (``record`` passes on each). Each top's mutation run kept the one survivor that the
README lists (the synchronous reset of ``stream_merge``'s skid register held off), and caught
29 of the 30 general mutants and 20 of 20 of the control draw.

What the release runs do not show
---------------------------------

The release bars judge the same sampled points as the sign-off runs: the top's DRC ran on the
same 389 of 1,944 windows, which sign-off draws from its seed. A check of other windows is run R4 (below).

R4: a second draw of the top's DRC windows
------------------------------------------

R4 ran sign-off's ``drc`` alone on R2's closed top with another seed, which draws another 389
of the 1,944 windows, in a folder of its own:

.. code-block:: text

   signoff run signoff/blustery_det.toml --only drc --seed 2 -j 4 --out build/signoff/blustery_det_drc_seed2

   PASS  drc          3 of 3 items passed, 4738 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 389 of the die's 1944 windows; --seed draws others
           note: 270072 markers lie in 21 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL blustery_det (not signed off): 1 passed; not run: lock, design, bench, ...

No marker lies outside the rule classes that stock blocks also break. The overlap of the two
draws was measured later, in run R5, by the content of their window files: they share 196
windows and hold 574 distinct window contents together. R5 also draws further seeds on the
top, on the late change's top and on the collector.
