Run 18: the whole sign-off on the fifth-round database
=====================================================

Run 17 ran the fifth repair round (``make eco-close``) and then only the
parasitics, slack, clocks, electrical and antenna checks of sign-off. Run 18
is the whole ``make signoff`` on that database, with ``signoff/pending``
holding only the own ``clock_skew`` row.

How it was run
--------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10`` at fb98cef, in the
main build folder. Every stage up to ``final`` was already in it, built from
the committed files: synthesis to the third repair round by run 16's clean
rebuild, the fourth round by ``make eco-signoff`` (run 16), the fifth by the
committed ``make eco-close`` stage and the fill by ``make final`` (the
stage run recorded in "Run 17: a fifth repair round for slew and hold").
The stages are redone when the content of their inputs changes, and make
found every stage's digest equal to that of the committed files, so it
redid only the views (from run 16's database before) and then ran sign-off
and the own checks. No stage was built from an empty build folder in this
run; a clean-checkout build of the same commit was not run (about five hours
of flow on eight threads).

Result
------

Sign-off, from the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  bench        17 of 17 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  crossings    10 of 10 items passed, 191 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        39 of 39 items passed, 271 s
    PASS  corners      12 of 12 items passed, 273 s
    PASS  macros       15 of 15 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 549 s
    PASS  clocks       13 of 13 items passed, 558 s
    PASS  exceptions   3 of 3 items passed, 564 s
    PASS  sdc          22 of 22 items passed, 702 s
    PASS  routing      6 of 6 items passed, 948 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1013 s
            note: survivor 7 (all): rtl/output_stage.sv:82: 'estimate_receive[2 * lane +: 2] == 2'(receive)' inverted, in the logic of u_output.filling
    PASS  power        5 of 5 items passed, 1057 s
    PASS  ir           2 of 2 items passed, 1190 s
    PASS  lvs          12 of 12 items passed, 1474 s
    PASS  rtl          7 of 7 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 5214 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=1.0245e+06 wire_length_um=3.8969e+06 power_mw=81.766 period_ns=8.68 setup_slack_ns=0.027469 hold_slack_ns=0.091256 ...
    SIGNOFF PASS tralee_ics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold slack equal run 17's partial run (+0.027 ns and +0.091 ns).
Power is 81.77 mW on the workload at typical (run 16: 81.66 mW). The static
drop is 0.13% on VDD (1.59 mV) and 0.12% on VSS (1.46 mV). The kit's DRC
deck took 5,214 s; its notes say that density was not checked and that the
macros are black boxes. ``runs/signoff.csv`` was renewed from the run.

The own checks that ``make signoff`` runs after sign-off::

    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    utilization-check: PASS, 53.42% starting utilization (target 53% within 1 point)
    scan-shift: PASS, 8 chains shift their exact lengths        (placed netlist)
    scan-shift: PASS, 8 chains shift their exact lengths        (final netlist)
    clock-check: slow corner, insertion delay 2.617 ns at slot_parity, meets 2.7 ns
    clock-check: slow corner, skew outside offsets 1.002 ns from u_output.write_index to slot_parity, misses 0.6 ns
    clock-check: fast corner, insertion delay 1.302 ns at slot_parity, meets 2.7 ns
    clock-check: fast corner, skew outside offsets 0.536 ns from u_output.write_index to slot_parity, meets 0.6 ns
    clock-check: FAIL, 1 misses, slow insertion 2.62 ns skew 1.00 ns, fast insertion 1.30 ns skew 0.54 ns
    hold-buffer-check: PASS, 2669 hold cells, 43584 um2, 4.26% of 1022888 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 0.649 mW is 1.1% of sustained 56.705 mW (limit 15%)
    views-check-fault: the check rejected views with an empty LEF, as it must

``make signoff`` exits with an error, from ``clock-check`` alone.

Every scheduled-offset group met its plan at both corners (errors up to
0.073 ns at slow and 0.052 ns at fast). The views were read back by
OpenROAD and KLayout (abstract, netlists, Liberty of both modes at three
corners, GDS: each PASS).

What is left, and why
---------------------

- Skew outside scheduled offsets at slow, 1.002 ns against 0.6 ns, is the
  one own check that misses; it is the ``clock_skew`` row of
  ``signoff/pending``, standing after the three attempts named there.
- The mutants check passes with one survivor of 30 in its set ``all``: the
  output stage's compare of a lane's receive index, inverted in the logic
  of ``u_output.filling``. The extra bench's output-stage check, written
  for it, does not catch it either, and no stimulus that exposes it at
  three lanes has been found. It stays a listed weakness of the bench.
- Sign-off's DRC did not check density.
