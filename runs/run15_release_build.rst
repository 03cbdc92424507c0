Run 15: clean-checkout release build
====================================

Run 15 is the release build of 1.0. A clean checkout of commit b702fdd, with
an empty build folder, built every stage with ``make final views`` on eight
threads: the clock stage that splits group buffers again (c9a6026) and the
repair stage of three rounds (1efa17b), neither of which had been run whole
before. The whole sign-off and the own checks then ran with ``make signoff
SIGNOFF_RECORD=--record`` in the same folder at commit bcc4010, which
changes only ``signoff/pending`` and run records, so no stage was built
again.

Build
-----

Placement gave run 13's placed database byte for byte, since no input of
synthesis or placement changed after run 13. The clock stage's database equals that of the CTS-only test of
c9a6026 byte for byte. No stage stopped::

    cts: 82 synthesized clock gates, 1438 copies added
    cts: 59 buffers added below clock buffers with more than eight loads
    cts: slow corner, setup WNS 0.112 ns, TNS 0.00 ns, hold WNS 0.052 ns, TNS 0.00 ns
    routed: slow corner, setup WNS -1.178 ns, TNS -19.95 ns, hold WNS -0.344 ns, TNS -0.50 ns
    routed: fast corner, setup WNS 2.777 ns, TNS 0.00 ns, hold WNS -0.364 ns, TNS -5.10 ns
    eco_1: slow corner, setup WNS -0.222 ns, TNS -0.24 ns, hold WNS 0.069 ns, TNS 0.00 ns
    eco_2: slow corner, setup WNS 0.063 ns, TNS 0.00 ns, hold WNS 0.071 ns, TNS 0.00 ns
    eco: antenna nets to route again:
    eco: 0 split buffers, 2 leaf buffers
    eco: slow corner, setup WNS 0.032 ns, TNS 0.00 ns, hold WNS 0.203 ns, TNS 0.00 ns
    eco: fast corner, setup WNS 2.826 ns, TNS 0.00 ns, hold WNS 0.090 ns, TNS 0.00 ns

Global routing had no overflow and detailed routing ended with no
violation. Each repair round's detailed routing also converged to none. The
third round found no antenna failure to route again and no clock buffer over
eight loads, and buffered two leaf nets of branch 2's register subtree whose
slew was 0.289 and 0.325 ns. Stage times were 2 minutes for synthesis, 7
for floorplan and placement, 5 for the clock tree, 77 for routing, 32, 32 and
33 for the repair rounds, 4 for fill and GDS and 14 for the views, with
trials 15a and 15b running beside the build on seven threads.

Pending rows
------------

Sign-off fails a pending row that has nothing under it, so the rows were set
from a sign-off run of the parasitics, slack, clocks, electrical and antenna
checks alone on the final database (``--only``, SIGNOFF PARTIAL), before the
whole run::

    FAIL  antenna      1 of 2 items passed, 103 s
            fail pending/*: nothing fails under the pending row tralee_ics:antenna: remove the row
    OPEN  electrical   17 of 19 items passed, 171 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_lane[0].unit.coefficient_4[12]$_DFF_P_/D 2.566 ns (at most 2.507)
    OPEN  slack        37 of 39 items passed, 176 s
            fail hold/func/fast_1p32V_m40C: -0.019454 ns (at least 0), tx_data[27] to u_input.samples[27]$_DFF_P_/D; 5 of 14674 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.058805 ns (at least 0), scan_in[1] to bank_data[128]$_DFF_P_/SCD; 1 of 14480 endpoints miss
    OPEN  clocks       9 of 13 items passed, 427 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.68471 ns (at most 0.5), slot_active$_DFFE_PN0P_/CLK at 2.647, mean 1.962
            fail slew/func/typ_1p20V_25C: 222.87 ps (at most 150), result_bank[0]$_DFF_PN0_/CLK; 3 of 6351 pins over

The antenna row was removed, since the repair stage's third round left no
failing net. The func hold misses are input paths whose capture registers
hang on the longest last-level tree net of mute gate 5's branch (1,122 um,
driven from 1,060 um away), so they are clocked at 1.248 ns at fast, where the
input delay counts from a reference register clocked at 0.872 ns::

    clkbuf_4_1__f_clock_branch_7_net/X (sg13g2_buf_16)   fanout 6   0.469 pF   0.774 ns
    _156058__copy_1131/GCLK (sg13g2_slgcp_1)                        0.473      1.247 ns
    u_input.samples[27]$_DFF_P_/CLK                                            1.248 ns

The flow's last repair round read +0.090 ns of hold at fast on its own
extraction. The port-register skew misses come from the same late registers
(``slot_active`` at 2.647 ns against a mean of 1.962 ns at slow).

Whole sign-off
--------------

The whole run, with ``--record``, printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 84 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  bench        17 of 17 items passed, 175 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  crossings    10 of 10 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  macros       15 of 15 items passed, 288 s
    OPEN  electrical   17 of 19 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 298 s
    OPEN  slack        37 of 39 items passed, 304 s
    PASS  corners      12 of 12 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 640 s
    OPEN  clocks       9 of 13 items passed, 641 s
    PASS  constrained  19 of 19 items passed, 641 s
    PASS  sdc          22 of 22 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 1033 s
    PASS  routing      6 of 6 items passed, 1162 s
    PASS  power        5 of 5 items passed, 1249 s
    PASS  ir           2 of 2 items passed, 1399 s
    PASS  lvs          12 of 12 items passed, 1741 s
    PASS  rtl          7 of 7 items passed, 1801 s
    PASS  drc          3 of 3 items passed, 5230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tralee_ics (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack, clocks and electrical are open with exactly the items that the quick
run found, each under its pending row, and every other check passes or has
nothing to judge. DRC was the last check to end, 87 minutes into the run.
The record check wrote run 15's figures to ``runs/signoff.csv`` (cell area
1.0136 mm2, power 81.7 mW, setup +0.032 ns, hold -0.059 ns), replacing
run 13's.

Own checks
----------

The own checks' scripts ran on the final database while the whole sign-off
ran, reading the parasitics that the quick sign-off run had extracted from
the same database. ``make signoff`` then ran them again after sign-off, with the same
results, and exited with an error because ``make clock-check`` failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make reset-x``
     - passes, 0 unknown of 8,153 samples of the control outputs
   * - ``make utilization-check``
     - passes, 53.42% starting utilization
   * - ``make scan-shift-placed``, ``make scan-shift``
     - pass, 8 chains shift their exact lengths (chain 0 holds 128, chains 1
       to 7 hold 889 each)
   * - ``make clock-check``
     - misses: insertion 2.781 ns at slow (1.467 ns at fast), skew outside
       offsets 1.162 ns at slow and 0.694 ns at fast; every offset within
       0.085 ns of plan
   * - ``make hold-buffer-check``
     - passes, 2,025 hold cells, 33,067 um2, 3.27% of standard-cell area
   * - ``make mute-power-check``
     - passes, muted 0.648 mW is 1.1% of sustained 56.625 mW
   * - ``make views-check-fault``
     - passes, the check rejected views with an empty LEF

Insertion delay met its limit in run 14 (2.600 ns) and misses here by
0.081 ns at ``bank_address[1]``, a register of mute gate 5's register
subtree behind a 0.50 pF last-level net, so the miss has the skew's cause.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Sign-off verdict
     - SIGNOFF FAIL (antenna, record)
     - SIGNOFF OPEN (slack, clocks, electrical)
   * - Setup WNS at slow (sign-off)
     - +0.050 ns
     - +0.032 ns
   * - Hold WNS at fast (sign-off)
     - -0.035 ns, one endpoint
     - -0.059 ns, six endpoints
   * - Clock buffers over eight loads
     - 3
     - 0
   * - Clock-pin slew over 150 ps at typ
     - 10 pins
     - 3 pins
   * - Port-register skew at slow
     - passes
     - 0.685 ns against 0.5 ns
   * - Data-pin slew at slow
     - passes
     - 4 pins over
   * - Antenna
     - one net fails
     - passes
   * - Skew outside offsets, slow and fast (``make clock-check``)
     - 0.999 and 0.535 ns
     - 1.162 and 0.694 ns
   * - Insertion delay at slow
     - 2.600 ns
     - 2.781 ns
   * - Cell area (final)
     - 1.0032 mm2
     - 1.0136 mm2
   * - Total power
     - 81.3 mW
     - 81.7 mW

The split of group buffers at the clock stage and the third repair round
removed run 14's fanout and antenna failures. The tree's last levels stayed
as the tree builder drew them, and the routed registers behind its longest
nets now also break the port-register skew and fast-corner hold on inputs.

What was not checked
--------------------

The quick sign-off run that set the pending rows left out every other check.
The repair stage times hold on the flow's own extraction, which read the
fast-corner input paths 0.11 ns better than sign-off did, and no round was
run on sign-off's extraction.
