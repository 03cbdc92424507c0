Run 22: clean-checkout build with the ring tree delayed in shift mode
======================================================================

Run 21 missed one sign-off item, the port-register skew of ``scan_clk`` in
shift mode (1.288 ns against 1.2 ns at slow), because chain 0's end register
sits on the short ring tree. From 3bb44ba the clock stage puts delay cells
between the scan clock buffer and the ring mux's test input until the ring
registers' mean ``scan_clk`` arrival matches the core registers' at slow.
``ring_clk`` does not pass them. Run 22 is a clean checkout of 3bb44ba with an
empty build folder, built by ``make signoff SIGNOFF_RECORD=--record`` on the
replacement build machine, with routing and the repair rounds on 12 threads
and sign-off on 8 jobs.

Clock stage
-----------

The stage added five cells, one ``sg13g2_dlygate4sd3_1`` (0.57 ns), three
``sg13g2_buf_4`` (0.12 to 0.13 ns) and one ``sg13g2_buf_2`` (0.10 ns)::

    cts: shift mode, ring mean 1.179 ns, core mean 2.194 ns at the slow corner
    cts: shift mode, 5 delay cells, ring mean 2.215 ns, core mean 2.213 ns at the slow corner
    cts: shift mode, 5 delay cells, ring mean 0.953 ns, core mean 1.018 ns at the fast corner

Stage times
-----------

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           under 1
Placement                 2
Clock tree                4
Routing                   24
Three repair rounds       29
Fourth round              7
Fifth round               12
Fill, GDS, picture        2
Views                     6
Sign-off                  34
Own checks                7
Total                     127
========================  =======

The replacement machine routes in about half the time of run 21's.

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 29 passed``, and the same build
judged with the release bars (``--release``, 6 jobs, beside it) gave
``SIGNOFF PASS tralee_ics: 30 passed``. The shift item now reads::

    port_skew/shift/slow_1p08V_125C/scan_clk: 0.26528 ns (at most 1.2),
    u_ring.node.flit_state[0]$_DFF_PN1_/CLK at 2.027, mean 2.292

At the release bars, the kit's extra DRC rules are not run (over 10,000
cells), and the extra benches do not count, so mutant 22 (the
``scan_en`` term of ``test_mode | scan_en`` in ``rtl/core_clocks.sv`` stuck at
0) survives beside mutant 7. Only the extra bench of the gates' test terms
kills it. The mutants check passes at both bars.

One own check failed. ``make clock-check`` read every limit met but one
macro offset::

    clock-check: slow corner, history, power and error macros  4 pins, planned -0.200, achieved -0.086,
      error +0.114 ns, worst pin u_history_1.macro +0.205 ns, misses 0.15
    clock-check: slow corner, skew outside offsets 0.406 ns from settings_mu[12] to partition_samples[91], meets 0.6 ns
    clock-check: FAIL, 1 misses, slow insertion 2.52 ns skew 0.41 ns, fast insertion 1.17 ns skew 0.22 ns

The clock stage had balanced each macro's branch to its offset, and
routing moved ``u_history_1`` 0.205 ns late (``u_power`` 0.16 ns on the fifth
round's reading) where run 21 kept every macro within 0.107 ns. The fix, a repair-round step on sign-off's
extraction that brings each macro back to its offset, was tried on run 22's
databases (see "Trials 22a to 22e: macro clock offsets in the repair
rounds"). In the fourth round, with the fifth round reading the extraction
again before its setup repair, it left every macro within 0.066 ns and setup
at +0.055 ns on sign-off's timing. The flow carries it, and no
clean-checkout build has been made with it.

The other own checks passed::

    hold-buffer-check: PASS, 1727 hold cells, 28183 um2, 2.80% of 1007310 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.185 mW is 2.2% of sustained 54.532 mW (limit 15%)
    utilization-check: PASS, 53.42% starting utilization (target 53% within 1 point)
    scan-shift: PASS, 8 chains shift their exact lengths
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    views-check-fault: the check rejected views with an empty LEF, as it must

Layer density
-------------

Sign-off's DRC notes that it leaves density out. The kit's density deck,
run on run 22's GDS by ``scripts/density_check.py`` (which ``make density-check`` runs),
fails on ten rules:

===========  ========  ===========
Layer        Density   Rule
===========  ========  ===========
Activ        33.29%    35% to 55%
GatPoly      22.48%    15% or more
Metal1       28.87%    35% to 60%
Metal2       24.04%    35% to 60%
Metal3       27.80%    35% to 60%
Metal4       29.89%    35% to 60%
Metal5       30.46%    35% to 60%
TopMetal1    35.35%    25% to 70%
TopMetal2    0.00%     left to the chip
===========  ========  ===========

The 800 um window rules also fail on Metal2 to Metal5 (14, 5, 3 and 3
windows under 25%). The flow's metal fill (2 x 5 um shapes with 1.2 um to
other fill and 1.0 um to wires) leaves Metal1 to Metal5 below the global
minimum, and nothing fills Activ. The check now runs with the other own
checks of ``make signoff``, and stays failing until the fill is reworked.
Its first run, on this GDS, is also the run that shows it failing.

=========================================  ==============  ==============
Figure                                     Run 21          Run 22
=========================================  ==============  ==============
Sign-off                                   FAIL (clocks)   PASS
Shift port skew, slow (sign-off)           1.288 ns        0.265 ns
Setup WNS, slow                            +0.023 ns       +0.009 ns
Hold WNS, fast                             +0.145 ns       +0.145 ns
Skew outside offsets, slow (clock-check)   0.344 ns        0.406 ns
Insertion delay, slow (clock-check)        2.399 ns        2.517 ns
Worst macro offset error, slow             0.107 ns        0.205 ns (missed)
Hold cells, share of cell area             2.86%           2.80%
Power (sign-off)                           79.56 mW        79.59 mW
Clock-pin slew at typ                      136.5 ps        142.7 ps
Wire length                                3.783 m         3.794 m
=========================================  ==============  ==============
