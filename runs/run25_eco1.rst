Run 25: ECO 1 on the frozen block
=================================

ECO 1 adds the adaptation hold bits ``HOLD_RX0`` to ``HOLD_RX3`` (Tralee-ICS
ECO 1 plan). Run 25 is its first build, on run 24's databases: ``make eco1``
and ``make eco1-signoff`` in a checkout whose ``build/tralee_ics`` is run
24's build folder, so that no frozen stage was built again (their digests
matched). Routing and the repair rounds ran on 12 threads, sign-off on 8
jobs.

The derived patch is the same on run 24 as on run 23 (trial 23c): 23
changed and 16 new registers, 404 cone cells copied from the patched
synthesis, 4 ties, and 94 cells of the old cones removed. Every new
register is a scan flip-flop spliced into the chain of the register beside
it, 16 splices in all.

Three attempts
--------------

The ECO's rounds were changed twice during the run, each time on the
evidence of the routed result.

==============================  ==============  ==============  ==============
Setup WNS at slow (ns, flow)    First round     Second round    Fix round
==============================  ==============  ==============  ==============
Placement estimates             -2.389          -0.734          not run
Global-route estimates          -0.155          -0.004          +0.096
==============================  ==============  ==============  ==============

1. The first round repaired its new nets on placement estimates, since the
   frozen extraction has no wire for them. Routed, a cone net with a
   bounding box of 300 um took 0.27 pF, and ``slot_apply`` drove 0.30 pF.
   The second round, on sign-off's extraction of a filled copy, could not
   recover it (-0.734 ns). The run was stopped.
2. The first round now routes the patch's nets globally first and repairs
   slew and capacitance on those routes (8 slew, 4 capacitance and 22
   fanout misses, 47 buffers), and takes each cone input from the nearest
   copy of its signal in the source's buffer tree (3 inputs moved). The
   second round ended 0.004 ns short at slow: its repair had sized a frozen
   ``nor2_1`` to a ``nor2_2`` that overlapped its neighbour, so the final
   stage's placement check failed, and giving the cell its size back left
   ``slot_cycle[2]`` to ``error_address[2]`` at -0.004 ns in sign-off's
   own timing.
3. The cause was the first round's fanout repair: the patch gave
   ``slot_cycle[2]`` three cone inputs beside its seven frozen loads, and
   the repair put the seven frozen loads behind a new buffer, which cost
   the frozen path 0.33 ns. A third round, on sign-off's extraction of the
   filled second round, gives such a net its frozen loads back and puts the
   patch's loads behind the buffer instead (``ECO1_ISOLATE``). The flow's
   extraction then read +0.096 ns.

The rounds ran with the scripts of three commits (9e7f2b3 for the first,
90aa06a for the second, c1673e3 for the fix round), each a superset of the
one before whose additions do not act in the earlier rounds: no frozen cell
of the first round overlapped, and the isolation is switched on only in
the fix round.

Sign-off
--------

``signoff run signoff/tralee_ics_eco1.toml`` on the ECO's block gave
``SIGNOFF FAIL``, with two checks failing and every other passing::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 17 ports meet logic with no buffer or pad between: ring_in_data[16], ring_in_data[17], ring_in_data[18], ring_in_data[19], ring_in_data[1] and 12 more
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 224.53 ps (at most 150), u_bank_port[0].port.hold$_DFF_PN0_/CLK; 14 of 6367 pins over
            fail slew/shift/typ_1p20V_25C: 224.53 ps (at most 150), u_bank_port[0].port.hold$_DFF_PN0_/CLK; 14 of 6367 pins over

Both are faults of the patch script, not of the change:

- The ring node's flit cone reads ``ring_in_data``, and the patch took each
  port's own net as the cone input, in front of the port buffer that the
  frozen flow put on every input.
- The patch gave each new register its sibling's clock leaf while it had
  fewer than eight sinks, the Liberty fanout limit. The clock stage drives
  at most six registers from a leaf, because eight gave clock-pin slews over
  150 ps at the typical corner, and three leaves reached eight.

Both are fixed in ``eco/apply_patch.tcl`` after the run (an input port is
taken after its buffer; a new register takes the nearest sibling leaf with
fewer than six sinks, or a new copy of a full leaf's driver, two of them on
run 24's ring tree). ``make eco1-apply-check`` passes with the fixes on
run 24's database, which has not yet been routed or signed off with them.

The sign-off's DRC and the project's own checks on run 25's block had not
finished when the build machine stopped; they were not run to the end, and
run 25's databases were lost with the machine. Its figures above are those
of the sign-off summary read before the stop.
