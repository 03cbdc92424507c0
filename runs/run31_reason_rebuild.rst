Run 31: rebuild after the crossing reasons changed
==================================================

After release 1.2 the reasons that the sign-off configuration gives for two
qualified crossings, the ring's request words and the core end's snapshot,
were reworded to state the repeated capture after a core reset. The reasons
are text only, but the sign-off configuration is an input of the
``eco_signoff`` and ``eco_close`` stages, so the stage digests from
``eco_signoff`` onward no longer match run 30's. Run 31 rebuilds the block
from the commit that changes the reasons, to show that sign-off and every
own check still pass on what a clean checkout builds.

Run 31 is a clean checkout of that commit's files (tree ``eafeeea``, that of
d4b07ae) with an empty build folder and an empty home folder, built by one ``make signoff`` (without
``SIGNOFF_RECORD``, so ``runs/signoff.csv`` was judged, not renewed) in
3 h 11 min, with nothing else running on the machine.

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. The ``record`` check ran and passed (21 of 21
items), where run 30, which renewed the record, had it not applicable.
Every figure that sign-off printed equals run 30's record in
``runs/signoff.csv`` to the digits printed: setup slack +0.267 ns, hold
slack +0.108 ns, power 79.643 mW, cell area 1.0166 mm2, wire length
3.8434 m, 85,916 synthesized cells, 31,784 timed endpoints, 3,014 excepted
endpoints. The layout picture of the final block is byte for byte the one
committed for run 30. Every own check of ``make signoff`` passed::

    clock-check: PASS, slow insertion 2.44 ns skew 0.41 ns offset error 0.143 ns, fast insertion 1.13 ns skew 0.19 ns offset error 0.087 ns
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    hold-buffer-check: PASS, 1849 hold cells, 30179 um2, 2.97% of 1014478 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.177 mW is 2.2% of sustained 54.582 mW (limit 15%)
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    scan-shift: PASS, 8 chains shift their exact lengths
    utilization-check: PASS, 53.48% starting utilization (target 53% within 1 point)
    views-check-fault: the check rejected views with an empty LEF, as it must

The views check passed each of its eight parts and the GDS part on the
built views.

Not run on this build: sign-off with the release bars (``signoff run ...
--release``), ``make clock-check-fault``, ``make current-check`` and
``make current-check-fault``, ``make clock-routes``, the other cases of
``make check-faults`` and ``make mutant-proof`` (the last runs in CI).
