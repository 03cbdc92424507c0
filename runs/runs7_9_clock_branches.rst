Runs 7 to 9: clock branches and routed repair
=============================================

Runs 7 to 9 took the placement of run 6's RTL (the same netlist and
placement, rebuilt on a new machine with the same scripts and thread count)
through a new clock tree stage, routing and the new repair stage on the
routed block (``flow/eco.tcl``). Run 7 split registers from clock gates, and
run 8 also gave the macros branches of their own. Run 9 routed run 8's clock
tree again with the databases saved before extraction, and is the run that
sign-off judged. The clock stage as now committed adds two fixes that
sign-off asked for on run 9 (run 10, built up to the clock tree).

Clock tree
----------

Run 6 showed that the tree builder, left to balance the whole tree, pads the
shallow branches with delay buffers above the mute gates and leaves the free
registers about 1 ns behind the gated leaves. The clock tree stage now builds
the tree in parts. Below the clock mux and below every clock gate, the
registers (and in run 8 the macros) move onto a branch buffer of their own,
while the synthesized clock gates stay on the gate's output. The tree builder
builds each branch and each gate output that has more than eight loads as a
separate tree (``-clk_nets``), and the stage then delays every early branch
with delay cells at its root until all are within 60 ps of the latest.

Two findings shaped the script. The tree builder skips a listed net whose
driver is one of its own buffer sizes (CTS-0105), so the branch buffers are
``sg13g2_buf_8``, which is left out of its buffer list. With buffers every
150 um, the bank branch, which spans the die, had ten buffers in series and a
mean arrival of 3.34 ns. At 400 um the branch means were 2.29 to 2.48 ns, and
at 600 um 2.20 to 2.40 ns, so the stage now spaces trunk buffers 600 um
apart.

The stage reports, with placement parasitics and the Metal4 and Metal5 wire
estimate::

    run 7: cts: 306 delay cells, branch means 2.201 to 2.400 ns at the slow corner
    run 7: cts: mean core_clk insertion 2.349 ns at the slow corner
    run 8: cts: 289 delay cells, branch means 2.087 to 2.301 ns at the slow corner
    run 8: cts: mean core_clk insertion 2.257 ns at the slow corner
    run 8: cts: slow corner, setup WNS 0.169 ns, TNS 0.00 ns, hold WNS 0.116 ns, TNS 0.00 ns
    run 8: cts: fast corner, setup WNS 2.826 ns, TNS 0.00 ns, hold WNS 0.050 ns, TNS 0.00 ns

``make clock-check`` on run 8's clock tree database, which uses the
platform's stock clock wire estimate (about Metal2), read an insertion delay
of 2.90 ns at ``bank_write_data[44]`` and a skew of 0.57 ns at the slow
corner, against 3.12 ns and 0.99 ns for run 7. The macros, on their own
branches in run 8, moved from -0.39 to -0.55 ns to within -0.16 ns of the
mean.

Routing
-------

Global routing of run 8 finished with no overflow, with 29.3% of the tracks
on Metal2 to Metal5 in use and 4.57 m of wire. Clock nets now start on
Metal3. Detailed routing went from 13,615 violations after the first
iteration to none after the fifth. The antenna loop found 61 violations, then
1, then none, and each round rerouted the block (about 12 minutes a round).
With parasitics extracted by the flow's rules and scaled for each corner::

    run 7: routed: slow corner, setup WNS -1.178 ns, TNS -27.49 ns, hold WNS 0.016 ns, TNS 0.00 ns
    run 8: routed: slow corner, setup WNS -1.788 ns, TNS -27.05 ns, hold WNS -0.069 ns, TNS -0.08 ns
    run 8: routed: fast corner, setup WNS 2.506 ns, TNS 0.00 ns, hold WNS -0.077 ns, TNS -0.09 ns

Hold is nearly met after routing, where run 6 missed it by 0.41 ns. The worst
setup path of run 8 is a clock-gate enable, from ``u_error_stage.bin[3]``
to the GATE pin of the synthesized gate ``_151211_``. One stage of it, an
``sg13g2_o21ai_1`` driving 0.235 pF of routed wire, takes 2.69 ns, and the
gate's clock pin sees its clock 1.3 ns before the launching register does,
because the gate sits above its own subtree::

    2.631    2.631   clock network delay (propagated)
    ...
    0.235    3.465    2.687    7.810 ^ _144969_/Y (sg13g2_o21ai_1)
    ...
    1.326   10.006   clock network delay (propagated)
                    -1.788   slack (VIOLATED)

Repair after routing
--------------------

The new stage (``flow/eco.tcl``) opens the routed database with its extracted
parasitics, repairs slew, capacitance, setup and hold, legalizes only the new
and resized cells, takes the wires off every net whose pins changed or moved,
and routes those nets again. On run 8 it fixed 41 slew, 58 capacitance and 6
fanout misses and brought the slow-corner setup to -0.697 ns (three
clock-gate enable endpoints, worst ``_151211_/GATE``) and hold to +0.05 ns.

Its detailed routing then stopped at once with DRT-1010 (a non-orthogonal wire)
on 35 nets. The route stage had saved its database after extracting
parasitics, and extraction drops the router's patches and leaves wire ends
that the router cannot read back. With those nets' wires taken off too, the
router started from 510,642 violations (Metal2 minimum area, shorts on Metal3
to Metal5) and had cleared only 2,900 of them after two iterations, so the
run was stopped. The route, repair and final stages now save their databases
before extraction. Run 6's final database, on which the earlier sign-off
subset ran, was saved after extraction in the same way, so its routing was
never a fair input to sign-off's routing check.

Run 9
-----

Run 9 repeated run 8's routing from the same clock tree database with the
stages that save before extraction. Its routed database is identical in
every figure, and its repair stage then ran cleanly: 311 nets touched, 226
wires taken off and routed again, detailed routing from 6 violations to
none, and no antenna violation::

    eco: slow corner, setup WNS -1.022 ns, TNS -3.36 ns, hold WNS 0.128 ns, TNS 0.00 ns
    eco: fast corner, setup WNS 2.602 ns, TNS 0.00 ns, hold WNS 0.042 ns, TNS 0.00 ns
    final: slow corner, setup WNS -1.045 ns, TNS -3.49 ns, hold WNS 0.140 ns, TNS 0.00 ns
    final: fast corner, setup WNS 2.579 ns, TNS 0.00 ns, hold WNS -0.004 ns, TNS -0.00 ns

The repair stage cut the slow-corner TNS from -27 ns to -3.5 ns, but the
clock-gate enable of the error stage's pending registers (``keep``, the
enable of 104 registers) still misses by about 1 ns. That enable takes a
64-way select of ``entry_valid`` and a 22-bit deadline compare, and its gate
is clocked 1.3 ns ahead of the launching register. Timing repair cannot
shorten it enough. The fix is in synthesis or the RTL: leave those registers
out of clock gating, or compute the deadline compare a cycle ahead.

Sign-off
--------

A whole ``signoff run`` ran on run 9's routed database before repair, with
fill and GDS added by the final stage (``build/run9r``), because the repaired
database was not ready in time for a whole run.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, antenna, lvs,
       corners, parasitics, sdc, constrained, exceptions
   * - fail, listed
     - slack, electrical, clocks
   * - stopped on a configuration fault, then passed
     - power and ir: the configuration named the workload run without its
       seed, and both checks pass on the same database with the name
       corrected (power 69.5 mW in the sustained window)
   * - pass, after 80 minutes
     - drc: the kit's deck with its extra rules

The run ended with::

    SIGNOFF FAIL tralee_ics (not signed off): 24 passed; failed: power, ir; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its 18 figures. The power and ir figures are not
among them, since those checks stopped on the configuration fault and were
not recorded again.

``signoff run --only timing,layout`` on run 9's final database, after the
repair stage, gives::

    fail setup/func/slow_1p08V_125C: -1.0453 ns (at least 0), slot_bin[0]$_DFF_PN0_/Q to _151211_/GATE; 12 of 13272 endpoints miss, by 2.918 ns in all
    fail hold/func/fast_1p32V_m40C: -0.037558 ns (at least 0), u_settings.waiting$_DFF_PN0_/Q to u_sequencer.applied_adapt$_DFF_PN0_/D; 1 of 13230 endpoints miss
    fail slew/func/slow_1p08V_125C: 89 pins over; worst u_lane[0].unit.operand_a_q[7]$_DFF_P_/D 4.621 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 36 pins over; worst place14414/X 383.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 40 pins over; worst clkbuf_0_clock_net_49/X 32 (at most 8)

Placement, grid, antenna, routing, parasitics, corners, macros, power
(69.5 mW), ir (0.21%, 2.57 mV), sdc, constrained and exceptions pass there,
and the flow's own slack (-1.045 ns) equals sign-off's. The fanout misses are
tree buffers whose root feeds every leaf buffer of a small branch, and the
two slow clock pins hang on a gate with few sinks that the tree builder left
unbuffered. Both are fixed in the clock stage now committed (run 10: 86
buffers added, mean insertion 2.225 ns at slow, setup +0.086 ns and hold
+0.050 ns with placement parasitics), which had not been routed when this
record was written.

The project's own checks on run 9 before repair, with sign-off's
parasitics: the scan shift passes through all eight chains, hold cells are
2.28% of the standard-cell area, the muted window draws 1.0% of the
sustained power, and ``make clock-check`` fails::

    clock-check: slow corner, insertion delay 3.111 ns at u_normalization.smoother.retained_1[3], misses 2.7 ns
    clock-check: slow corner, coefficient banks 4 pins, planned +0.000, achieved +0.153, error +0.153 ns, misses 0.15
    clock-check: slow corner, gate-enable registers 2 pins, planned +0.000, achieved -0.304, error -0.304 ns, misses 0.15
    clock-check: slow corner, skew outside offsets 0.727 ns from u_ring.core_end.snapshot[4] to u_normalization.smoother.retained_1[3], misses 0.6 ns

Open
----

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Next step
   * - setup, clock-gate enables (-1.045 ns)
     - the enable of the error stage's pending registers is deep and its
       gate is clocked 1.3 ns early
     - leave those registers out of clock gating in synthesis, or compute
       the deadline compare a cycle ahead in the RTL
   * - insertion delay (3.11 ns latest against 2.7 ns)
     - clock mux, mute gate and a synthesized gate ahead of most leaves,
       with 5% late derate on the latest branch
     - missed by three tree builds (stock, Metal4 and Metal5 estimate,
       branch trees), so it stays listed with its best figure
   * - slew and capacitance on data nets (89 and 36 pins)
     - long routed nets that the repair stage, on the flow's parasitics,
       left over the Liberty limits
     - repair with sign-off's SPEF in the repair stage
   * - skew 0.73 ns and the gate-enable register offset
     - branch means are balanced with placement parasitics only
     - balance again with extracted parasitics in the repair stage
