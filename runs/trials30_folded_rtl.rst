Trials 30a and 30b: the folded RTL, and early register leaves
=============================================================

Trial 30a laid out the RTL with the adaptation hold folded in (commit
01b575f), before the error-entry and snapshot mends, by one ``make signoff``
in a checkout of its own with an empty build folder. It was run to find
what the flow needs for the folded RTL before the mends were ready. Sign-off
passed every check but ``record``, whose recorded figures were still the
frozen block's (excepted endpoints 3,009 against 2,962, wire length
3.712e6 um against 3.794e6 um). Every own check of that commit passed.

::

    PASS  slack        39 of 39 items passed, 260 s
    PASS  drc          3 of 3 items passed, 2368 s
    FAIL  record       19 of 21 items passed, 0 s
    SIGNOFF FAIL tralee_ics (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    clock-check: PASS, slow insertion 2.53 ns skew 0.41 ns, fast insertion 1.16 ns skew 0.22 ns

That clock check still judged each register group by its mean. The check
of commit 9a47c67, which judges every clock pin of a planned group, failed
on the same final database and sign-off extraction:

::

    clock-check: slow corner, coefficient and power read registers   10 of 288 pins over 0.15 ns, mean offset -0.028 ns, worst pin bank_data[237] arrival 2.054 ns, plan +0.000 ns, error -0.153 ns, misses 0.15

The ten pins are read registers of bank 3 on four leaves below one branch
(``clock_region_3_3_datapath_B``), whose 29 read registers averaged
0.135 ns early at slow. At the clock stage the branch was 0.022 ns early, so
routing moved it, and the repair rounds brought only the macros back to
plan.

Trial 30b ran the fourth and fifth repair rounds of commit 9a47c67 on trial
30a's third-round database and sign-off extraction, with the commands of the
flow's make rules on six threads, and then the fill and sign-off's
extraction of the result. The fourth round delayed 21 leaves whose planned
register pins averaged more than 0.10 ns early (eight ``sg13g2_buf_4``,
thirteen ``sg13g2_buf_2``).

=======================================  ==============  ==============
Figure                                   Trial 30a       Trial 30b
=======================================  ==============  ==============
Worst planned register pin, slow         -0.153 ns       +0.131 ns
Planned pins over 0.15 ns, slow          10              0
Worst planned pin, fast                  +0.090 ns       +0.090 ns
Fifth round setup WNS, slow (flow)       +0.035 ns       +0.026 ns
Fifth round hold WNS, fast (flow)        +0.123 ns       +0.086 ns
=======================================  ==============  ==============

Trial 30b's worst pin is ``u_normalization.read_data[0]``, late on the left
half of spine row 2, which the fourth round does not treat. Trial 30b is
not a sign-off: only its clock check was run, on its own extraction, and
the hold margin that the delayed leaves cost is judged by the release
build's sign-off.
