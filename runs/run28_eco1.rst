Run 28: ECO 1 beside the frozen sign-off
=======================================

Run 28 is ``make signoff SIGNOFF_RECORD=--record`` in a checkout of 1de9cdc
whose ``build/tralee_ics`` held run 26's frozen files (the flow's digests of
every frozen stage matched, so no frozen stage was rebuilt). It ran the
frozen sign-off and own checks beside ECO 1's rounds, fill, views and
sign-off, two recipes at a time, and then ECO 1's own checks: the order
that ``make signoff`` now follows after the frozen flow. A first start at
15:44 was stopped after 7 minutes, when a command meant for another
checkout ended its ECO round; the run was started again at 15:51 with its
ECO and sign-off folders emptied.

The scripts are those of 1de9cdc: a cone takes an input port after the hold
delay cells and buffers in front of the port's logic, a new register takes
a clock leaf of at most four registers, and is pulled to within 30 um of the
leaf's driver before legalization.

Stage times
-----------

ECO 1's rounds ran on 8 threads beside the frozen sign-off (8 jobs).

==================================  =======
Stage                               Minutes
==================================  =======
ECO synthesis and patch             2
Round 1 (patch, repair, routing)    30
Round 2                             21
Fix round                           23
Fill, picture                       5
GDS and Activ fill                  12
Views                               11
ECO sign-off                        about 80 (DRC 4545 s)
Frozen sign-off, beside the ECO     69 (DRC 4116 s)
Frozen own checks, beside the ECO   about 45
==================================  =======

Frozen design
-------------

``SIGNOFF PASS tralee_ics: 29 passed``, and every own check passed with run
26's figures (clock-check slow insertion 2.52 ns, skew 0.41 ns; 1,741 hold
cells, 2.82%; muted power 2.2%; density; utilization 53.42%; scan shift;
reset-x; the views check and its fault case).

ECO 1
-----

The patch report matched the committed exceptions (``make eco1-except``):
426 cells added, 94 removed, 711 nets touched in the first round.

==============================  ========  ========  ========
Flow extraction (ns)            Round 1   Round 2   Fix round
==============================  ========  ========  ========
Setup WNS at slow               -0.178    +0.043    +0.043
Hold WNS at fast                +0.085    +0.085    +0.085
==============================  ========  ========  ========

Sign-off gave ``SIGNOFF FAIL tralee_ics_eco1: 28 passed; failed:
electrical, record; open: clocks``. Slack passed (setup +0.0436 ns at slow,
hold +0.0853 ns at fast), and so did frozen, equiv, rtl, gatesim, bench,
DRC, LVS, antenna, power (79.71 mW) and IR drop (0.117%). Port buffers now
pass: electrical and record failed only because their rows in
``signoff/pending`` had nothing left under them, and record wrote the
configuration's 19 figures to ``runs/signoff.csv``. Clock-pin slew at typ
still missed::

    fail slew/func/typ_1p20V_25C: 166.81 ps (at most 150), u_ring.core_end.request_hold[3]$_DFF_P_/CLK; 10 of 6367 pins over
    fail slew/shift/typ_1p20V_25C: the same

Cause, read on run 28's database: the ten pins are two leaves of clock gates
of drive 1 (``sg13g2_slgcp_1``), ``_156070__copy_1307`` (five pins, 166.8 ps)
and ``_156063__copy_1199`` (five pins, 156.4 ps). The patch had placed each
new register within 30 um of its leaf's driver, but legalization moved
``u_ring.core_end.request_hold[3]`` to 117 um and ``u_bank_port[0].port.hold``
to 115 um from them: no row within reach had a free span for a scan
flip-flop (16.8 um wide), and moving the registers first on their own gave
the same places. The same displacement explains run 27's miss. The fix
(6076363) gives each new register a free span of sites within 30 um of its
leaf's driver before legalization, which then keeps it there, and chooses
among the leaves with room one that has such a span. A leaf copied from a
buffer (``sg13g2_buf_16``) drove two pins 144 and 153 um away at 24 ps, so a
register may sit up to 90 um from a copy.

ECO 1's own checks
------------------

``make eco1-checks`` ran after both sign-offs, in 62 minutes beside run 29's
ECO rounds, and every check passed: reset-x on the patched RTL, the frozen
table's exceptions against the patch report, the ECO configuration's design
and bench checks at four and five lanes, scan shift (8 chains), clock-check
(slow insertion 2.52 ns, skew 0.41 ns; fast 1.17 ns and 0.22 ns; every macro
and register group within 150 ps of plan), hold buffers (1,760 cells,
2.84%), muted power (2.2%, 1.197 mW against 54.601 mW), density, average
current (worst 0.283 of its limit) and utilization (53.42%).

``make eco1-paths`` read the slack into and out of the 39 touched
registers on sign-off's extraction of both blocks. The worst, at slow: into
the touched registers 1.390 ns frozen and 1.442 ns on the ECO's block (bank
write registers), out of them 4.749 ns frozen and 3.302 ns on the ECO's
block (``u_bank_port[3].port.hold``, a new register); at fast: into them
0.258 ns frozen and 0.182 ns on the ECO's block (``u_bank_port[0].port.hold``),
out of them 0.156 ns frozen and 0.155 ns on the ECO's block. The table is
``build/eco1/paths/touched_paths.tsv`` and is not committed.

The whole run took 4 h 9 min.
