R5 and R6: more DRC windows, and flat timing of the reset and scan ports
========================================================================

Both runs read R2's build of release 1.0 (commit d724574) and change no database. R5 draws
further DRC windows with sign-off's ``drc`` alone, and counts how many distinct windows all the
draws so far have checked. R6 runs flat timing with two more boundary groups, for the
collectors' ``rst_n`` and ``scan_`` ports, which it did not report before.

R5: further DRC draws
---------------------

Sign-off checks a die of more than 36 windows of 10 um on a fifth of them, drawn from its seed.
Each draw below ran in a folder of its own, at a fixed thread count:

.. code-block:: text

   signoff run signoff/blustery_det.toml --only drc --seed 3 -j 4 --out build/signoff/blustery_det_drc_seed3
   signoff run signoff/blustery_det.toml --only drc --seed N -j 6 --out build/signoff/blustery_det_drc_seedN   (N = 4, 5)
   signoff run signoff/blustery_det_eco.toml --only drc --seed 2 -j 4 --out ../signoff/blustery_det_eco_drc_seed2   (from build/eco/src)
   signoff run signoff/blustery_det_eco.toml --only drc --seed N -j 5 --out ../signoff/blustery_det_eco_drc_seedN   (N = 3, 4)
   signoff run signoff/collector.toml --only drc --seed N -j 2 --out build/signoff/collector_drc_seedN   (N = 2 to 5)

Every draw passes, with no marker outside the rule classes that stock blocks also break. The
first draw of each level is its sign-off run in R2, and seed 2 of the closed top is run R4.

.. list-table:: Table 1: DRC draws on R2's build
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Markers in stock rule classes
     - Verdict
     - Check time (s)
   * - Top
     - sign-off's (R2)
     - 389 of 1,944
     - 274,917 in 21 rules
     - pass
     - 3,528
   * -
     - 2 (R4)
     - 389
     - 270,072 in 21 rules
     - pass
     - 4,738
   * -
     - 3
     - 389
     - 266,733 in 21 rules
     - pass
     - 5,691
   * -
     - 4
     - 389
     - 264,487 in 21 rules
     - pass
     - 3,813
   * -
     - 5
     - 389
     - 267,465 in 21 rules
     - pass
     - 3,902
   * - Late change's top
     - sign-off's (R2)
     - 389 of 1,944
     - 276,966 in 21 rules
     - pass
     - 3,778
   * -
     - 2
     - 389
     - 271,805 in 21 rules
     - pass
     - 5,674
   * -
     - 3
     - 389
     - 268,864 in 21 rules
     - pass
     - 4,437
   * -
     - 4
     - 389
     - 266,424 in 21 rules
     - pass
     - 4,267
   * - Collector
     - sign-off's (R2)
     - 52 of 260
     - 16,493 in 15 rules
     - pass
     - 824
   * -
     - 2
     - 52
     - 16,796 in 15 rules
     - pass
     - 1,446
   * -
     - 3
     - 52
     - 16,301 in 15 rules
     - pass
     - 1,103
   * -
     - 4
     - 52
     - 16,556 in 15 rules
     - pass
     - 978
   * -
     - 5
     - 52
     - 17,053 in 14 rules
     - pass
     - 1,136

The check times differ with the load beside each run (two to four draws ran side by side).

``scripts/drc_windows.py`` counts the distinct windows of several draws. It knows a window by
the hash of its GDS records with the library and structure dates left out, or by the hash of its
marker list (``--markers``), so the same window clipped by two runs hashes alike. Windows that
hold no cell, such as those in the PLL keep-out, can hold the same shapes, and no marker,
wherever they lie, so they hash alike at different places and the count is a range. On the top's first three draws the
two ways agree within that range (GDS 736 to 759 windows, markers 727 to 763), and the collector's
first four give 121 windows either way. The GDS files of the draws were deleted after the first
count to free disk space (see below), so the table counts marker lists. The script stops with an
error on a folder without windows and on a damaged file (``drc_windows: /tmp/badwin/window0.gds:
truncated record at byte 0``, ``drc_windows: /tmp/badlyr/window0.lyrdb: no marker list``). It
measures coverage only. The verdict on each window is sign-off's.

.. list-table:: Table 2: Distinct windows checked (``scripts/drc_windows.py --markers``)
   :header-rows: 1

   * - Level
     - Draws
     - Distinct marker lists
     - Windows checked
     - Share of the die
   * - Top
     - 5 (seeds 1 to 5)
     - 968
     - 968 to 1,039 of 1,944
     - 50 to 53%
   * - Late change's top
     - 4 (seeds 1 to 4)
     - 846
     - 846 to 901 of 1,944
     - 44 to 46%
   * - Collector
     - 5
     - 138
     - 138 of 260
     - 53%

The top's range comes from the windows with no marker (such as those in the PLL keep-out),
which the marker lists cannot tell apart. Counted by GDS content before those files
were deleted, the top's first two draws share 196 windows and hold 574 distinct contents
together, and seeds 4 and 5 with the first draw hold 728 to 756 windows.

The draws of different seeds share about half of their windows, where independent draws of a
fifth would share a fifth, so each further seed adds fewer new windows than its 389.

The first attempts of seed 4 on the top and seed 5 on the collector stopped when the disk filled,
with 389 window files of about 16 MB for each top draw beside R2's build:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 2821 s
           error run: deck.drc stopped early: no output; see .../blustery_det_drc_seed4/drc/window172.log
   OSError: [Errno 28] No space left on device

Both folders were removed, as were the window GDS files of the finished draws and of R3's
release runs (whose draws are the sign-off runs' own), keeping every marker list and log. Both
draws then ran again, seed 4 and seed 5 side by side at 6 threads each.

R6: flat timing of the reset and scan ports
-------------------------------------------

``scripts/flat_timing`` reported the worst setup and hold path through five groups of collector
ports (samples, bins, configuration, flags, haze) and failed on a negative slack in any of them.
The ``rst_n`` and ``scan_`` ports were timed within the whole flat run, but no group named their
worst paths. Two groups now do, and are judged like the others. R6 ran the changed script on the
sign-off runs of R2's build, the closed design and the late change, at SS and FF in both modes:

.. code-block:: text

   flat_timing: func SS setup WNS 14.70 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func FF setup WNS 230.93 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift SS setup WNS 506.78 ps, hold WNS 10.32 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift FF setup WNS 667.22 ps, hold WNS 2.71 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: 4 passed, 0 failed

Every figure of the five older groups equals T13's (and E8's for the late change).

.. list-table:: Table 3: Reset and scan groups in flat timing (slack in ps)
   :header-rows: 1

   * - Design
     - Group
     - ``func`` SS setup / hold
     - ``func`` FF setup / hold
     - ``shift`` SS setup
     - ``shift`` FF setup
   * - Closed (R2's T13 build)
     - reset
     - +522.43 / +161.89
     - +742.41 / +65.21
     - +9,522.43
     - +9,742.41
   * -
     - scan
     - +90.20 / +118.12
     - +366.73 / +56.42
     - +7,100.20
     - +7,376.74
   * - Late change (R2's E8 build)
     - reset
     - +550.12 / +146.48
     - +748.60 / +63.92
     - +9,550.12
     - +9,748.60
   * -
     - scan
     - +95.40 / +116.61
     - +369.56 / +56.05
     - +7,105.40
     - +7,379.56

Hold in the ``shift`` mode equals that in ``func`` for both groups. The worst reset paths start
at the top's reset copy registers (``u_reset_unit/collector_copy[N].copy_n``) and end at each
collector's reset register or at a register that it clears synchronously. Their non-common clock
delay is about 286 ps at SS and 183 ps at FF, like the other register groups'. The worst scan
paths start at the die's ``scan_in`` ports, which feed the collectors' chains directly, so they
have no launch clock. In the ``func`` mode those ports are timed as settled 10 ps after the clock
edge, which gives the 90.20 ps at SS.

``scripts/flat_timing_fails`` was run again with the changed script and still rejects both
damaged inputs (a 500 ps core clock and a missing slow-corner SPEF).

Flat timing at TT
-----------------

The specification sets timing at SS and FF, and ``make signoff`` runs flat timing there. R6 also
ran the script once at TT (``FLAT_CORNERS=TT``) on the same sign-off runs, which extract a TT SPEF
for each level. Both designs pass in both modes:

.. code-block:: text

   flat_timing: func TT setup WNS 154.67 ps, hold WNS 10.04 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: shift TT setup WNS 607.65 ps, hold WNS 10.04 ps, TNS 0.00 ps setup and 0.00 ps hold, 0 violating endpoints: passed
   flat_timing: func TT clock arrival difference 1.76
   (late change) flat_timing: func TT setup WNS 151.19 ps, hold WNS 10.02 ps, ... passed
   (late change) flat_timing: func TT clock arrival difference 5.16

The smallest boundary hold margins at TT are in the flags group (+13.16 ps, late change +15.95 ps)
and the haze group (+13.73 ps, +15.62 ps). The TT run is not part of ``make signoff``.

What was not run
----------------

The whole ``make -k signoff`` was not run again after the flat timing change, since the change
adds report groups only and R6 ran the changed script on R2's sign-off outputs. DRC has checked
about half of the windows of the top and of the collector, and 44 to 46% of the late change's
top. The rest of each die has not been checked.
