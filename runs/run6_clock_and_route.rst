Run 6: clock tree and routing
=============================

Run 6 took the RTL of the pipeline fixes (three lanes, 44,261 logic cells,
6,348 flip-flops) through the flow of the same tree: ``make place``, then
``make cts`` and ``make final`` in a build folder of its own. It is the first
run of the real design past placement.

Clock tree
----------

The stage reports, after its setup and hold repair::

    cts: mean core_clk insertion 3.114 ns at the slow corner
    cts: mean core_clk insertion 1.452 ns at the fast corner
    cts: slow corner, setup WNS 0.065 ns, TNS 0.00 ns, hold WNS 0.054 ns, TNS 0.00 ns
    cts: fast corner, setup WNS 2.720 ns, TNS 0.00 ns, hold WNS 0.050 ns, TNS 0.00 ns

Setup and hold close at both corners with placement parasitics, but the
insertion delay misses the specification's 2.7 ns. A slow-corner leaf path
shows where it goes: clock port and mux 0.60 ns, three root buffer levels
0.45 ns, five balancing buffers that the tree builder put ahead of the mute
gate 0.52 ns, the gate 0.41 ns, and nine binary tree levels below the gate
1.3 ns. The platform estimates clock wires at about Metal2's resistance, so
the builder placed buffers every 100 um on the upper levels.

The clock tree script now estimates clock wires on Metal4 and Metal5 and
spaces buffers 250 um apart, with leaf clusters of up to 100 um. On the same
placement the stage then reports a mean insertion of 2.62 ns (slow) and
1.18 ns (fast), setup WNS +0.184 ns and the same hold. The project's clock
check, which uses the stock wire estimate and the latest late arrival, still
reads 3.26 ns, because the builder pads every shallow branch with buffers to
match the deepest. That gap is open. The fix under consideration is a placed
trunk below the largest gates, with the rest of the tree built on the listed
nets. Routing must also keep clock nets on Metal4 and Metal5 for the
estimate to hold.

Global routing
--------------

Global routing finished with no overflow, with 29.6% of the tracks on Metal2
to Metal5 in use::

    Metal2          202134         94606           46.80%             0 /  0 /  0
    Metal3          353066        170849           48.39%             0 /  0 /  0
    Metal4          500271         97278           19.45%             0 /  0 /  0
    Metal5          597180        126552           21.19%             0 /  0 /  0

On global-route parasitics the slow corner opened at -2.916 ns on a clock
gate enable (``tx_valid`` into a gate's GATE pin through the input
buffer and a hold buffer). Timing repair brought it to -0.151 ns, on two
endpoints of the output stage.

Detailed routing
----------------

Detailed routing converged from 13,869 violations after the first iteration
to 2,552, 2,052, 28 and none after the fifth. The antenna loop found 46
violations after routing, then 2, and the final check found none. The final
stage added fill and streamed the GDS. With parasitics extracted by the
flow's own rules::

    routed: slow corner, setup WNS -0.687 ns, TNS -34.50 ns, hold WNS -0.410 ns, TNS -30.56 ns
    routed: fast corner, setup WNS 2.439 ns, TNS 0.00 ns, hold WNS -0.199 ns, TNS -16.92 ns

The failing endpoints are control registers and clock-gate enables, not
the datapath:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ns)
     - Count
   * - ``u_error_stage.bin``
     - -0.687
     - 4
   * - synthesized clock-gate enables (GATE pins)
     - -0.670
     - 6
   * - ``u_error_stage.entry_valid``
     - -0.593
     - 62
   * - ``u_sequencer.counted``
     - -0.587
     - 2
   * - ``slot_apply``, ``next_mature``, ``slot_cycle``, ``applied_adapt``
     - -0.435
     - 6
   * - ``coef_sat_count``
     - -0.312
     - 8

The clock tree is a main cause. Registers on the free branch see their clock
late, because the tree builder padded that branch to the depth of the gated
ones (the core reset synchronizer is clocked at 3.70 ns against 2.72 ns at a
lane register), so every path from the free branch into a gated group loses
about 1 ns. The flow also has no timing repair after detailed routing, so
the parasitics of the routed long nets were never repaired. Both are open:
the next run needs the clock trunk described above and a scripted ECO stage
on the routed database (incremental repair, then detailed routing of the
touched nets).

Sign-off subset
---------------

``signoff run signoff/tralee_ics.toml --only timing,placement,macros,grid``
on run 6's final database and synthesized netlist passed placement, macros,
grid, parasitics, corners, sdc, constrained and exceptions, and failed
slack, clocks and electrical::

    fail setup/func/slow_1p08V_125C: -0.87803 ns (at least 0), u_error_stage.bin[0]$_DFFE_PN0P_/Q to _151211_/GATE; 85 of 13272 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.44713 ns (at least 0), slot_block[3]$_DFF_PN0_/Q to u_normalization.power_new[3][7]$_DFF_P_/SCD; 129 of 13230 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.15976 ns (at least 0), u_output.reserved[0]$_DFF_PN0_/Q to u_normalization.read_data[3]$_DFF_P_/SCD; 70 of 13230 endpoints miss
    fail slew/func/slow_1p08V_125C: 131 pins over; worst bank_address[21]$_DFF_P_/D 3.952 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 68 pins over; worst bank_data[13]$_DFF_P_/Q 437.2 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0__075157_/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 311.94 ps (at most 150), next_present$_DFFE_PN0P_/CLK; 11 of 6348 pins over
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.1612 ns (at most 1.2), u_ring.node.beta[0]$_DFFE_PN0P_/CLK at 1.486, mean 3.648

Sign-off's setup figure (-0.878 ns) is 0.19 ns worse than the flow's own
(-0.687 ns), so the flow's extraction is not yet a safe stand-in. The hold
misses at the fast corner are scan-input paths (SCD pins), which the flow's
hold repair covered on placement parasitics only. The slew and capacitance
misses sit on the bank address and read-data nets, which run from the
registers along the macro pin edge to the lanes: the lanes need buffering
after routing, or the read registers need duplicating per lane. The four
clock buffers with a fanout of 16 were added by the tree builder's repair of
clock nets and break the kit's limit of 8. Gate-level simulation, structure,
equivalence, crossings, routing, antenna, power, IR drop, DRC and LVS were
not run.
