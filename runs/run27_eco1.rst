Run 27: ECO 1 on run 26's database
==================================

Run 27 is ECO 1 built on run 26's repaired database (the frozen design, from
a clean checkout of 1d15cff) in a second checkout of 1d15cff, whose
``build/tralee_ics`` held run 26's files: ``make eco1``, ``make eco1-views``
and ``signoff run signoff/tralee_ics_eco1.toml -j 8``, with the ECO rounds on
12 threads beside run 26's frozen fill, views and sign-off. The scripts are
those of the patch fixes after run 25 (an input port taken after its
buffer, clock leaves kept at six sinks or fewer, with two leaf copies). The
project's own checks on the ECO (``make eco1-checks``) were not run, for
lack of time in the session.

The patch and the first round's patch report are the same as in run 26's own
ECO stage: 426 cells added (404 cone cells, 16 scan flip-flops, 4 ties and
2 copies of ring clock leaf drivers), 94 removed, 715 nets touched in the
first round. ``signoff/tralee_ics_eco1_except.toml`` matches the exceptions
written again from that report.

==============================  ========  ========  ========
Flow extraction (ns)            Round 1   Round 2   Fix round
==============================  ========  ========  ========
Setup WNS at slow               -0.174    +0.025    +0.052
Hold WNS at fast                +0.086    +0.086    +0.086
==============================  ========  ========  ========

Sign-off gave ``SIGNOFF FAIL`` with three checks not passing and every
other passing, among them frozen (no change to ports, pins, pin order,
outline, placement or clock tree outside the listed exceptions), slack
(setup +0.052 ns at slow, hold +0.086 ns at fast), equiv, rtl, gatesim,
bench, coverage (99.77% of lines), mutants (29 of 30), crossings, routing,
antenna, DRC, LVS, power (79.71 mW) and IR drop (0.117% on VSS)::

    fail clocks slew/func/typ_1p20V_25C: 174.6 ps (at most 150), u_bank_port[0].port.hold$_DFF_PN0_/CLK; 6 of 6367 pins over
    fail clocks slew/shift/typ_1p20V_25C: the same
    fail electrical port_buffers: 10 ports meet logic with no buffer or pad between: ring_in_data[16], ring_in_data[17], ring_in_data[1], ring_in_data[20], ring_in_data[21] and 5 more
    error record: runs/signoff.csv has no row for tralee_ics_eco1

The fixes after run 25 halved both misses but did not remove them
(clock-pin slew 224.5 ps on 14 pins in run 25; 17 ports). On run 27's database the ten ports' one frozen
load is a hold delay cell (``sg13g2_dlygate4sd3_1``) rather than a buffer,
which the patch's port rule does not recognize, so the cone was tied to the
port's own net. The clock-pin slew's cause has not yet been read.
