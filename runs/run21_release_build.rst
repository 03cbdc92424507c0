Run 21: clean-checkout build of the regional clock distribution
===============================================================

Run 21 is the release build for 1.1. A clean checkout of a4c76dd with an
empty build folder ran ``make signoff SIGNOFF_RECORD=--record`` with an
empty ``HOME``. Every stage was built from the committed files, with routing
and the repair rounds on 12 threads and sign-off on 8 jobs, and nothing else
heavy ran beside it.

Stage times
-----------

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           1
Placement                 3
Clock tree                5
Routing                   42
Three repair rounds       48
Fourth round (sign-off    13
extraction)
Fifth round               24
Fill, GDS, picture        3
Views                     7
Sign-off                  64
Own checks                12
Total                     222
========================  =======

The three repair rounds gave the same figures as run 20 in the main build
folder (``eco_1``: setup -0.296 ns, ``eco_2``: +0.032 ns at slow), so the
flow repeats exactly at the pinned thread counts.

Result
------

Sign-off gave ``SIGNOFF FAIL tralee_ics (not signed off): 28 passed;
failed: clocks``. One item of 13 in ``clocks`` missed::

    FAIL  clocks       12 of 13 items passed, 563 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2883 ns (at most 1.2),
            u_ring.node.flit_state[0]$_DFF_PN1_/CLK at 0.9396, mean 2.228; 1 of 16 port registers over

Every other check passed, drc (3,799 s), lvs, antenna, power, ir,
electrical, slack, coverage and mutants included. Every own check passed::

    clock-check: PASS, slow insertion 2.40 ns skew 0.34 ns, fast insertion 1.11 ns skew 0.19 ns
    hold-buffer-check: PASS, 1765 hold cells, 28804 um2, 2.86% of 1008268 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.153 mW is 2.1% of sustained 54.501 mW (limit 15%)
    utilization-check: PASS, 53.42% starting utilization (target 53% within 1 point)
    scan-shift: PASS, 8 chains shift their exact lengths
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    views-check-fault: the check rejected views with an empty LEF, as it must

``runs/signoff.csv`` holds this run's figures.

=========================================  ==============  ==============
Figure                                     Run 18          Run 21
=========================================  ==============  ==============
Setup WNS, slow                            +0.027 ns       +0.023 ns
Hold WNS, fast                             +0.091 ns       +0.145 ns
Skew outside offsets, slow (clock-check)   1.002 ns        0.344 ns
Skew outside offsets, fast (clock-check)   0.536 ns        0.185 ns
Insertion delay, slow (clock-check)        2.617 ns        2.399 ns
Hold cells, share of cell area             4.26%           2.86%
Power (sign-off)                           81.77 mW        79.56 mW
Wire length                                3.897 m         3.783 m
Shift port skew, slow (sign-off)           1.136 ns        1.288 ns
=========================================  ==============  ==============

Cause of the miss
-----------------

In shift mode every register takes ``scan_clk``. Chain 0 holds the 128 ring
registers, so its end register reaches ``scan_clk`` through the ring tree
(0.940 ns at slow), while the ends of chains 1 to 7 sit on the core tree. The
regional distribution put the mean arrival of the core tree's chain ends at
2.228 ns (run 18: 2.071 ns), and the spread grew from 1.136 ns to 1.288 ns.
Typ (0.866 ns) and fast (0.620 ns) pass. In func mode the ring tree's port
registers are judged against ``ring_clk`` alone and pass (0.183 ns).

The ring's clock mux (``u_ring_clock``) takes ``scan_clk`` on its test input,
so a delay ahead of that input moves the ring tree in shift mode alone. About
0.3 ns there brings the slow spread near 1.0 ns without touching func mode.
That change is in the clock stage and needs the whole flow again, so it was
not made in this run. The item is in ``signoff/pending`` with its figure.
