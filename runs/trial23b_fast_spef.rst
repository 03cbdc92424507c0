Trial 23b: fast-corner SPEF scaled right in the repair rounds
=============================================================

After run 23 the flow's fast-corner SPEF was found to carry 0.786 of the
nominal wire capacitance where sign-off reads 0.88, because
``read_extracted`` assumed that each ``adjust_rc`` scales the previous
adjustment. It scales the extraction itself, so each corner now takes its
own factor (see "Run 23: release build 1.1"). The first three repair rounds
and the stage reports are the only users of these files.

The trial ran the corrected flow from run 23's routed database: the routed
SPEFs written again by the corrected procedure, then the five repair rounds
and the final stage with the commands of the flow's make rules (12 threads
for the rounds). Sign-off's parasitics, slack, clocks and electrical checks
(only those) and two own checks then ran on the trial's final database.

=======================================  ==============  ==============
Figure                                   Run 23          Trial 23b
=======================================  ==============  ==============
Third round, hold WNS at fast (flow)     +0.109 ns       +0.116 ns
Fourth round, setup WNS at slow          +0.018 ns       +0.031 ns
Setup WNS, slow (sign-off)               +0.055 ns       +0.082 ns
Hold WNS, fast (sign-off)                +0.115 ns       +0.118 ns
Sign-off slack, clocks, electrical       pass            pass
Skew outside offsets, slow               0.414 ns        0.412 ns
Worst macro offset error                 0.066 ns        0.066 ns
Hold cells, share of cell area           2.83%           2.82%
=======================================  ==============  ==============

Run 23's third-round hold figure was read on the under-scaled fast SPEF, so
the two are not on the same footing.

::

    hold-buffer-check: PASS, 1741 hold cells, 28412 um2, 2.82% of 1007545 um2 of standard cells (limit 8%)
    clock-check: PASS, slow insertion 2.52 ns skew 0.41 ns, fast insertion 1.18 ns skew 0.23 ns

The correction costs nothing that the trial measured. It is not a whole
sign-off (DRC, LVS, the benches, power and the density check were not run on
it) and not a clean-checkout build, so the next clean build confirms it.
