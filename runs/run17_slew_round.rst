Run 17: a fifth repair round for slew and hold
==============================================

Run 16's fourth round left three kinds of miss at sign-off: one hold
endpoint at fast (-0.029 ns), clock-pin slew at typical on three pins
(234.13 ps) and data slew at slow on four pins (2.566 ns against 2.507 ns).
Run 17 is one more repair round, ``flow/eco_close.tcl`` sourced by
``flow/eco.tcl``, on run 16's fourth-round database, timed on sign-off's
extraction of that database filled as the final one is.

How it was run
--------------

Run 17 was run as a trial in a scratch folder, by hand, before the stage
was written into the flow (``make eco-close``): the round read the SPEF of
the sign-off run on run 16's final database (the fourth-round database
filled by ``flow/final.tcl``), ran on four threads with a hold margin of
0.15 ns, and wrote its database under the fourth round's stage name, so its
new cells are named ``eco_signoff_*`` where the committed stage names them
``eco_close_*``. ``flow/final.tcl`` then filled it. The committed stage
fills the fourth-round database, has sign-off extract it and runs the same
round with the same settings. Run afterwards with ``make final`` in the
main build folder, the committed stage made the same decisions (the same six
slew buffers and five leaf split buffers, 388 hold buffers, 64234 cells,
971 nets touched, 478 wires removed) and printed run 17's figures to the
last digit::

    eco_close: cell area 1.0245 mm2, macro area 0.8411 mm2, core 3.0477 mm2, utilization 61.2%
    eco_close: slow corner, setup WNS 0.027 ns, TNS 0.00 ns, hold WNS 0.226 ns, TNS 0.00 ns
    eco_close: fast corner, setup WNS 2.975 ns, TNS 0.00 ns, hold WNS 0.126 ns, TNS 0.00 ns

The sign-off checks below were run on the scratch folder's database, not on
the committed stage's.

Causes
------

- **Data slew.** The four pins are the D inputs of
  ``u_lane[0].unit.coefficient_4[9]`` and ``[12]``, each driven by an
  ``sg13g2_o21ai_1`` (``_147162_``, ``_147174_``) across 188 um. The fourth
  round's ``repair_design`` reported 17 slew and 35 capacitance misses with
  its 25% margin on sign-off's extraction and changed none of them.
- **Clock-pin slew.** The three pins hang on one register leaf net of branch
  2's register subtree that the third and fourth rounds had each buffered
  at the centre of its loads; its seven registers lie up to 500 um apart, so
  the wire stayed as long (0.307 ns at slow).
- **Hold.** The fourth round repaired hold to 0.12 ns on sign-off's
  extraction, and ``u_normalization.read_data[11]`` to ``power_hold[11]``
  read -0.029 ns once its own cells were routed.

The round
---------

- A data net whose driver sees 2.13 ns or more of slew at slow (85% of the
  limit) gets an ``sg13g2_buf_4`` beside the driver.
- A register leaf net with more than 0.18 ns of clock-pin slew at slow has
  its loads split by location into groups spanning at most 120 um, each
  behind an ``sg13g2_buf_8`` at its centre.
- Hold is repaired to 0.15 ns.

The round's log::

    eco_signoff: _147162_/Y slew 2.565 ns at slow, buffer eco_signoff_slew_2 beside it
    eco_signoff: _147174_/Y slew 2.554 ns at slow, buffer eco_signoff_slew_3 beside it
    eco_signoff: 6 slew buffers
    eco_signoff: leaf net eco_signoff_clock_leaf_0_net26120, 7 loads in 5 groups, worst slew 0.307 ns
    eco_signoff: 5 leaf split buffers
    [INFO RSZ-0046] Found 504 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 388 hold buffers.
    eco_signoff: 64234 cells, 971 nets touched, 478 wires removed
    eco_signoff: slow corner, setup WNS 0.027 ns, TNS 0.00 ns, hold WNS 0.226 ns, TNS 0.00 ns
    eco_signoff: fast corner, setup WNS 2.975 ns, TNS 0.00 ns, hold WNS 0.126 ns, TNS 0.00 ns

Detailed routing converged to no violation; the antenna check found two
nets, which ``repair_antennas`` and one more detailed route cleared. The
round took 52 minutes on four threads, beside run 16's sign-off.

Result
------

A sign-off run of the parasitics, slack, clocks, electrical and antenna
checks alone on run 17's final database (``--only``, SIGNOFF PARTIAL), with
run 16's pending rows still in place::

    PASS  antenna      1 of 1 items passed, 91 s
    FAIL  electrical   19 of 20 items passed, 210 s
            fail pending/*: nothing fails under the pending row tralee_ics:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 212 s
    FAIL  slack        39 of 40 items passed, 212 s
            fail pending/*: nothing fails under the pending row tralee_ics:slack: remove the row
    FAIL  clocks       13 of 14 items passed, 385 s
            fail pending/*: nothing fails under the pending row tralee_ics:clocks: remove the row
    figures: period_ns=8.68 setup_slack_ns=0.027469 hold_slack_ns=0.091256

Every timing, clock and electrical item passes; the only failures are the
three pending rows with nothing under them, which were then removed from
``signoff/pending``. The own checks run on it::

    clock-check: slow corner, insertion delay 2.617 ns at slot_parity, meets 2.7 ns
    clock-check: slow corner, skew outside offsets 1.002 ns from u_output.write_index to slot_parity, misses 0.6 ns
    clock-check: fast corner, insertion delay 1.302 ns at slot_parity, meets 2.7 ns
    clock-check: fast corner, skew outside offsets 0.536 ns from u_output.write_index to slot_parity, meets 0.6 ns
    hold-buffer-check: PASS, 2669 hold cells, 43584 um2, 4.26% of 1022888 um2 of standard cells (limit 8%)

Every scheduled-offset group met its plan at both corners
in the same run (errors up to 0.073 ns). Cell area rose from 1.0164 to 1.0245 mm2 (utilization
61.2%), most of it the 388 hold buffers.

Not run on run 17: the whole sign-off (drc, lvs, routing, power, ir and the
other groups), the GDS and the views, and the scan-shift and muted-power own
checks.
