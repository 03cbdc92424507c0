Run 24: the frozen design of ECO 1
==================================

Run 23 built release 1.1. The flow's extraction was corrected after it
(each corner's ``adjust_rc`` takes its own factor, so the fast-corner SPEF of
the first three repair rounds carries 0.88 of nominal capacitance, as
sign-off's does, where it carried 0.786), and trial 23b repeated only the
repair rounds on run 23's routed database. Run 24 builds the corrected flow
from a clean checkout before ECO 1 starts, so that the design ECO 1 starts
from is one that ``make`` rebuilds and that passes.

Run 24 is a clean checkout of cf2bbfc with an empty build folder, built by
``make signoff SIGNOFF_RECORD=--record``, with routing and the repair rounds
on 12 threads and sign-off on 8 jobs, alone on the machine except for short
trials of the ECO scripts on 4 to 6 threads.

Stage times
-----------

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           under 1
Placement                 3
Clock tree                5
Routing                   29
Three repair rounds       26
Fourth round              8
Fifth round               14
Fill, GDS, picture        3
Activ fill                6
Views                     7
Sign-off                  41
Own checks                20
Total                     163
========================  =======

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and every own check of ``make signoff``
passed::

    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    utilization-check: PASS, 53.42% starting utilization (target 53% within 1 point)
    scan-shift: PASS, 8 chains shift their exact lengths
    clock-check: PASS, slow insertion 2.52 ns skew 0.41 ns, fast insertion 1.18 ns skew 0.23 ns
    hold-buffer-check: PASS, 1741 hold cells, 28412 um2, 2.82% of 1007545 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.185 mW is 2.2% of sustained 54.535 mW (limit 15%)
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    views-check-fault: the check rejected views with an empty LEF, as it must

Run 24's routed database is byte-identical to run 23's, since nothing before
the repair rounds changed. The first repair round differs, and so do every
later database and the GDS: the rounds now see the fast corner's hold at
sign-off's capacitance and repair slightly fewer paths.

=====================================  ===========  ===========
Figure                                 Run 23       Run 24
=====================================  ===========  ===========
Setup slack, slow (ns)                 +0.055       +0.082
Hold slack, fast (ns)                  +0.115       +0.118
Hold cells                             1747         1741
Hold cell area (% of cells)            2.83         2.82
Skew outside offsets, slow (ns)        0.414        0.412
Worst macro offset error (ns)          0.066        0.066
Power (mW)                             79.60        79.60
IR drop (%)                            0.12         0.12
Activ density (%)                      35.53        35.53
=====================================  ===========  ===========

Run 24 is the frozen design of ECO 1: its RTL and scripts stay as they are,
and its repaired database before fill (``eco_close.odb``) is where the ECO
starts. ``runs/signoff.csv`` now holds run 24's figures.
