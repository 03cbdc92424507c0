Run 30: release build 1.2
=========================

Release 1.2 lays out the adaptation hold bits from the RTL, where release
1.1's block took them as ECO 1 (runs 25 to 29), together with two mends:
the error stage no longer lets an error bin reach an entry where the slot
of another block with the same 2-bit tag can take it, and the ring's core
end no longer reloads the snapshot after a core reset while the ring node
samples it. ``make clock-check`` now judges every clock pin of a planned
group, and the fourth repair round delays early register leaves, after
trial 30a had ten read register pins 0.153 ns early at slow ("Trials 30a
and 30b: the folded RTL, and early register leaves").

Run 30 is a clean checkout of 9a47c67 with an empty build folder and an
empty home folder, built by ``make signoff SIGNOFF_RECORD=--record`` with
routing and the repair rounds on 12 threads and sign-off on 8 jobs. At the
third repair round the checkout was moved to 839ed30, which changes only
the testbench (the reset edges of ``core_reset_read``) and the skew plan's
prose from 9a47c67. Neither is an input of any flow stage, and every stage
digest of the build matches the files of 839ed30 (``sha256sum -c`` on each
``*.digest``), so sign-off and the own checks ran on exactly what a clean
checkout of 839ed30 builds. The release commit changes documents, run
records, ``runs/signoff.csv`` and the layout picture from 839ed30, and no
other build input. The skew plan's changes there are to its prose and its
routed arrivals, not to its table of planned offsets, which the clock check
reads.

Stage times
-----------

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           under 1
Placement                 3
Clock tree                5
Routing                   26
Three repair rounds       26
Fourth round              7
Fifth round               15
Fill, GDS, Activ fill     8
Views                     4
Sign-off                  36
Own checks                31
Total                     163
========================  =======

A trial build (trial 30a's sign-off and own checks) and a CI run shared the
machine during routing and sign-off.

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 29 passed`` (``record`` not
applicable, since the run renewed the record), and the same build judged
with the release bars (``signoff run ... --release``, 4 jobs, beside the own
checks) gave ``SIGNOFF PASS tralee_ics: 30 passed``. Every own check of ``make signoff`` passed::

    clock-check: PASS, slow insertion 2.44 ns skew 0.41 ns offset error 0.143 ns, fast insertion 1.13 ns skew 0.19 ns offset error 0.087 ns
    clock-check: slow corner, coefficient and power read registers   0 of 288 pins over 0.15 ns, mean offset -0.019 ns, worst pin u_normalization.read_data[0] arrival 2.280 ns, plan +0.000 ns, error +0.143 ns, meets 0.15
    density-check: Activ 35.53% [Min = 35.00%,  Max = 55.00%]
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    hold-buffer-check: PASS, 1849 hold cells, 30179 um2, 2.97% of 1014478 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.177 mW is 2.2% of sustained 54.582 mW (limit 15%)
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    scan-shift: PASS, 8 chains shift their exact lengths
    utilization-check: PASS, 53.48% starting utilization (target 53% within 1 point)
    views-check-fault: the check rejected views with an empty LEF, as it must

The fourth round delayed 26 leaves whose planned register pins averaged
0.103 to 0.226 ns early at slow on sign-off's extraction of the third round
(16 buffer-driven leaves with ``sg13g2_buf_2``, and ten clock gate copies
driving accumulators, eight of them with ``sg13g2_buf_4``). The worst
planned pin on the final block is ``u_normalization.read_data[0]``,
0.143 ns late at slow, on a leaf that the round does not treat.

=========================================  ==============  ==============
Figure                                     Run 23 (1.1)    Run 30 (1.2)
=========================================  ==============  ==============
Sign-off                                   PASS            PASS
Own checks                                 all pass        all pass
Setup WNS, slow                            +0.055 ns       +0.267 ns
Hold WNS, fast                             +0.115 ns       +0.108 ns
Skew outside offsets, slow (clock-check)   0.414 ns        0.412 ns
Insertion delay, slow (clock-check)        2.524 ns        2.439 ns
Worst planned pin off its plan, slow       not judged      0.143 ns
Hold cells, share of cell area             2.83%           2.97%
Logic cells (sign-off)                     not recorded    45,936
Power (sign-off)                           79.60 mW        79.64 mW
IR drop, worse rail                        0.12%           0.12%
Clock-pin slew at typ                      142.7 ps        138.5 ps
Port-register skew, core_clk, slow         0.199 ns        0.170 ns
Wire length                                3.795 m         3.843 m
=========================================  ==============  ==============

The slow-corner setup path is now ``err_valid`` to
``u_error_stage.late_first`` (+0.267 ns), and the fast-corner hold path
``bank_write_data[255]`` to ``u_bank_3.macro/A_DIN[63]`` (+0.108 ns).

``make clock-check-fault``, which is not part of ``make signoff``, ran on
the same build after it. Both bad inputs were rejected for the right reason::

    clock-check: slow corner, coefficient banks                      4 of 4 pins over 0.15 ns, mean offset -0.285 ns, worst pin u_bank_3.macro arrival 1.833 ns, plan -0.100 ns, error -0.203 ns, misses 0.15
    clock-check: slow corner, partition-sum accumulators             1 of 192 pins over 0.15 ns, mean offset +0.005 ns, worst pin estimate_i[0] arrival 2.345 ns, plan +0.000 ns, error +0.266 ns, misses 0.15
    check-faults: clock-check rejected one late accumulator pin in a group whose mean meets its plan

Current density
---------------

``make current-check``, which is not part of ``make signoff``, was run on
the final database with sign-off's extraction (the script of the flow, with
its own output folder)::

    current-check: 64655 signal nets checked, 2810 clock and 61845 data, in 36 s
    current-check: PASS, 0 of 64655 nets over their limit, worst 0.255 of the limit on clock_spine_row_2_net, run time 37 s

Not run on this build: ``make current-check-fault``, ``make clock-routes``,
the other cases of ``make check-faults`` and ``make mutant-proof`` (the last
runs in CI).
