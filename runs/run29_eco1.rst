Run 29: ECO 1 with its registers sited beside their clock leaves
==============================================================

Run 29 is ``make eco1-signoff SIGNOFF_RECORD=--record`` in a checkout of
6076363 whose ``build/tralee_ics`` held run 26's frozen files (every frozen
stage's digest matched, so none was rebuilt), with
``build/signoff/tralee_ics`` taken from run 28's frozen sign-off for the path
report. It was started at 18:38 and built ECO 1's rounds, fill and views
from the frozen repaired database. Before its sign-off began, the checkout
was moved to 69b64d9, which changes only ``signoff/pending`` (emptied) from
6076363; no build input changed. ECO 1's own checks (``make eco1-checks``,
with 4 sign-off jobs) were started by hand at 20:42, once sign-off had
extracted the ECO's block, and ran beside its sign-off.

The scripts are those of 6076363: each new register takes a free span of
sites within 30 um of its clock leaf's driver before legalization (up to
90 um of a new copy of a leaf driver), on a leaf of at most four registers,
and a cone takes an input port after the cells in front of the port's logic.

Stage times
-----------

ECO 1's rounds ran on 8 threads, with run 28's ECO sign-off and own checks
beside them until 19:58.

==================================  =======
Stage                               Minutes
==================================  =======
ECO synthesis and patch             2
Round 1 (patch, repair, routing)    36
Round 2                             29
Fix round                           24
Fill, picture                       4
GDS and Activ fill                  11
Views                               9
ECO sign-off                        87 (DRC 4941 s)
ECO own checks, beside sign-off     62
==================================  =======

Patch and rounds
----------------

426 cells added (404 cone cells, 16 scan flip-flops, 4 ties and 2 copies of
ring clock leaf drivers), 94 removed, 709 nets touched in the first round;
``signoff/tralee_ics_eco1_except.toml`` was written again from the
patch report of ``make eco1-apply-check`` on run 26's database at 6076363.
Every new register is on a leaf of at most five pins, and those on frozen
leaves lie within 30 um of the leaf's driver.

==============================  ========  ========  ========
Flow extraction (ns)            Round 1   Round 2   Fix round
==============================  ========  ========  ========
Setup WNS at slow               -0.152    -0.135    +0.092
Hold WNS at fast                +0.130    +0.130    +0.130
==============================  ========  ========  ========

The fix round found two critical frozen nets whose frozen loads round 1's
fanout repair had put behind new buffers (``slot_cycle[0]`` and
``_003855_``), gave them their loads back, and read +0.092 ns at slow after
it. Run 28's rounds read +0.043 ns after round 2 and after the fix round; the
registers now sit beside their clock leaves rather than at their cones, and
round 2 read -0.135 ns. The failing paths of round 2 were not read.

Sign-off
--------

Sign-off gave ``SIGNOFF PASS tralee_ics_eco1: 30 passed; not applicable:
rebuilt, levels, faults, record`` (record: 19 figures written to
``runs/signoff.csv``). Among its figures: setup +0.0923 ns at slow, hold
+0.1304 ns at fast, clock-pin slew at typ 142.755 ps (limit 150 ps, on
``applied_mu[11]``, a frozen register on a leaf the patch did not touch; the
new registers read at most 124.7 ps), port-register skew 0.238 ns, frozen
(7 of 7; 94 placement and 18 clock-tree exceptions used), power 79.71 mW,
IR drop 0.117% (1.40 mV), mutants 96.7% (29 of 30), cells added 496 and nets
rerouted 1,087 against the frozen block, utilization 60.87%, and DRC, LVS,
antenna, equiv, rtl, gatesim, bench and coverage passing.

Own checks
----------

``make eco1-checks`` passed every check: reset-x on the patched RTL, the
frozen table's exceptions against the patch report, the design and bench
checks at four and five lanes, scan shift (8 chains), clock-check (slow
insertion 2.52 ns, skew 0.40 ns; fast 1.18 ns and 0.22 ns; every macro and
register group within 150 ps of plan), hold buffers (1,760 cells, 2.84%),
muted power (2.2%, 1.196 mW against 54.601 mW), density, average current
(worst 0.283 of its limit) and utilization (53.42%). ``make eco1-paths``
read the worst slack of the 39 touched registers: at slow, into them
1.390 ns frozen and 0.604 ns on the ECO's block (``u_bank_3.write``), out of
them 4.749 ns frozen and 2.973 ns (``u_bank_port[3].port.hold``, new); at
fast, into them 0.258 ns frozen and 0.153 ns
(``u_ring.core_end.request_hold[2]``, new), out of them 0.156 ns frozen and
0.153 ns (``u_ring.node.hold[2]``, new).

After sign-off, ``make eco1-signoff`` began ECO 1's own checks a second time;
that second pass was stopped, since the checks had already run on the same
block.

Run 29 is not the release build of 1.2: it did not start from a clean
checkout, and the frozen design was not rebuilt in it (run 28 signed the
same frozen databases off).
