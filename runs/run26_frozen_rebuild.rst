Run 26: the frozen design rebuilt from a clean checkout
======================================================

Run 26 was started as the release build of 1.2: a clean checkout of 1d15cff
with an empty build folder, built by ``make signoff SIGNOFF_RECORD=--record``
at the beginning of a session, with routing and the repair rounds on 12
threads and sign-off on 8 jobs. It built and signed off the frozen design
and ran every own check on it. It was stopped 2 minutes into ECO 1's first
round, because on this build machine the whole build would have ended after
the session's time for landing work. The ECO's stages were run instead from
run 26's databases in a second checkout (run 27).

Stage times
-----------

The build machine was about 1.8 times slower than run 24's in every stage,
with the same thread counts. A CI run shared it during routing, and ECO 1's
rounds (run 27) during the frozen fill, views and sign-off.

========================  =======  =======
Stage                     Run 24   Run 26
========================  =======  =======
Synthesis                 1        2
Floorplan, grid           under 1  under 1
Placement                 3        4
Clock tree                5        8
Routing                   29       49
Three repair rounds       26       48
Fourth round              8        15
Fifth round               14       25
Fill, GDS, picture        3        5
Activ fill                6        9
Views                     7        8
Sign-off                  41       67
Own checks                20       29
Total                     163      272
========================  =======  =======

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and every own check of ``make signoff``
passed::

    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    utilization-check: PASS, 53.42% starting utilization (target 53% within 1 point)
    scan-shift: PASS, 8 chains shift their exact lengths
    clock-check: PASS, slow insertion 2.52 ns skew 0.41 ns, fast insertion 1.18 ns skew 0.23 ns
    hold-buffer-check: PASS, 1741 hold cells, 28412 um2, 2.82% of 1007545 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.185 mW is 2.2% of sustained 54.535 mW (limit 15%)
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    views-check-fault: the check rejected views with an empty LEF, as it must

``--record`` wrote the same 19 figures to ``runs/signoff.csv`` as run 24,
and the ECO's first round read the same starting slack on run 26's repaired
database as on run 24's (setup +0.082 ns at slow, hold +0.118 ns at fast).
Run 24's databases were lost with its build machine, so the two were not
compared byte by byte.

The derived patch of ECO 1 in run 26's own ECO stage and in run 27 is the
same (the JSON differs only in the time it took), and so is the first
round's patch report.

The release build of 1.2 is still to be made: ``make signoff`` now starts
ECO 1's rounds beside the frozen design's fill, views and sign-off, so
that on a machine of this speed the whole build takes about the frozen
build's 4 h 32 min and ECO 1's sign-off after it.
