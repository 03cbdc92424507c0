Run 23: release build 1.1
=========================

Run 22 passed sign-off and missed two of the project's own checks: one
macro's clock offset (``u_history_1``, 0.205 ns late of plan) and the kit's
layer density (Activ and Metal1 to Metal5 under 35%). Three changes followed
it, each tried on run 22's databases: the fourth repair round brings each
macro back to its offset ("Trials 22a to 22e: macro clock offsets in the
repair rounds"), the final stage fills metal with the block's own rules
("Trial 22f: metal fill for the kit's density rules"), and the stream-out
fills Activ ("Trial 23a: Activ fill in the flow").

Run 23 is a clean checkout of 210a2cc with an empty build folder, built by
``make signoff SIGNOFF_RECORD=--record``, with routing and the repair rounds
on 12 threads and sign-off on 8 jobs. A second clean-checkout build, of
62953eb (everything but the Activ fill), ran beside it at a lower priority,
so the stage times below are longer than an unshared machine gives. That
build produced a byte-identical final database (``final.odb`` and
``final.def``), the same sign-off figures and
``SIGNOFF PASS tralee_ics: 29 passed``, and missed only ``make
density-check``, on Activ (33.29%).

Stage times
-----------

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           under 1
Placement                 2
Clock tree                4
Routing                   23
Three repair rounds       29
Fourth round              8
Fifth round               14
Fill, GDS, picture        2
Activ fill                5
Views                     6
Sign-off                  36
Own checks                16
Total                     146
========================  =======

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 29 passed``, and the same build
judged with the release bars (``signoff run ... --release``, 6 jobs, beside
it) gave ``SIGNOFF PASS tralee_ics: 30 passed``. At the release bars the
kit's extra DRC rules are not run (a release of over 10,000 cells), and
mutants 7 and 22 survive, as in run 22. Every own check of ``make signoff``
passed::

    clock-check: slow corner, history, power and error macros  4 pins, planned -0.200, achieved -0.150,
      error +0.050 ns, worst pin u_history_1.macro +0.063 ns, meets 0.15
    clock-check: slow corner, skew outside offsets 0.414 ns from settings_mu[12] to gain_exponent[26], meets 0.6 ns
    clock-check: PASS, slow insertion 2.52 ns skew 0.41 ns, fast insertion 1.18 ns skew 0.23 ns
    hold-buffer-check: PASS, 1747 hold cells, 28510 um2, 2.83% of 1007643 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.185 mW is 2.2% of sustained 54.537 mW (limit 15%)
    density-check: Activ 35.53% [Min = 35.00%,  Max = 55.00%]
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    utilization-check: PASS, 53.42% starting utilization (target 53% within 1 point)
    scan-shift: PASS, 8 chains shift their exact lengths
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    views-check-fault: the check rejected views with an empty LEF, as it must

The fourth round found the same macros off their offsets as in trial 22e.
It took two delay cells out of the late branches (``u_history_1`` +0.195 ns
and ``u_power`` +0.158 ns at slow on sign-off's extraction of the third
round) and put a buffer ahead of three early ones (``u_bank_0``,
``u_bank_1`` and ``u_bank_3``, 0.098 to 0.105 ns early). The fifth round, with
its 0.05 ns setup margin on the re-read extraction, ended at +0.055 ns of
setup, which sign-off read exactly.

=========================================  ==============  ==============
Figure                                     Run 22          Run 23
=========================================  ==============  ==============
Sign-off                                   PASS            PASS
Own checks                                 2 missed        all pass
Setup WNS, slow                            +0.009 ns       +0.055 ns
Hold WNS, fast                             +0.145 ns       +0.115 ns
Skew outside offsets, slow (clock-check)   0.406 ns        0.414 ns
Insertion delay, slow (clock-check)        2.517 ns        2.524 ns
Worst macro offset error, slow             0.205 ns        0.063 ns
Hold cells, share of cell area             2.80%           2.83%
Activ density                              33.29%          35.53%
Metal1 to Metal5 density                   24.0 to 30.5%   36.9 to 45.7%
Power (sign-off)                           79.59 mW        79.60 mW
Clock-pin slew at typ                      142.7 ps        142.7 ps
Shift port skew, slow                      0.267 ns        0.267 ns
Wire length                                3.794 m         3.795 m
=========================================  ==============  ==============

Found after the build
---------------------

``read_extracted`` in the flow writes each corner's SPEF after an
``adjust_rc`` whose factor assumed that the previous call's scaling stays
applied. It does not, since each call scales the extraction itself, so the
flow's fast-corner SPEF carried 0.786 of the nominal capacitance where
sign-off reads 0.88 (the slow one is right at 1.12). Per-net totals on run
23's final block show it (median ratios 1.120 and 0.786 against sign-off's
nominal values). Only the first three repair rounds and the flow's own
reports time the fast corner on these files. The fourth and fifth rounds,
the views and sign-off read their own extraction, so run 23's sign-off
figures are not affected. After the release each corner's ``adjust_rc``
takes its own factor. Re-extracting run 23's final block with the fixed
procedure gave median ratios of 1.120 and 0.880 against sign-off's nominal
values.

Current density
---------------

``make current-check``, written after the build and not part of ``make
signoff``, ran on run 23's final database with sign-off's extraction in
46 s. It bounds each signal net's average current at 2 x activity x C x
1.32 V x 115.2 MHz and compares it with the kit's average limit (2 mA/um on
Metal2 to Metal5, 0.4 mA per Via1 to Via4 cut) for the net's narrowest
wire and fewest-cut via::

    current-check: 63749 signal nets checked, 2727 clock and 61022 data, in 45 s
    current-check: clock_spine_row_2_net  clock  376.1  0.1144  Metal4 0.20 um  0.400  0.286
    current-check: PASS, 0 of 63749 nets over their limit, worst 0.286 of the limit on clock_spine_row_2_net, run time 46 s

``make current-check-fault`` scales every limit by 0.01 and expects the
check to fail, which it did on run 23's database (12,549 of 63,749 nets
over, worst 28.6 times the limit). RMS and peak current are not checked, since the kit's LEF gives
no limit for either.
