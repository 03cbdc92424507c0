Trials 22a to 22e: macro clock offsets in the repair rounds
============================================================

Run 22 missed one own check: ``u_history_1``'s clock arrived 0.205 ns late
of its planned offset at slow (limit 0.15 ns), and ``u_power`` 0.16 ns on
the fifth round's reading. The clock stage had balanced both branches, so the
routed clock nets moved them. The fix is a repair-round step on sign-off's
extraction: a macro more than 0.08 ns late of its offset (midway arrival less
the mean flip-flop arrival) loses delay cells from its branch, chosen by their
measured delay, and one more than 0.08 ns early gets a buffer ahead of its
branch buffer.

Each trial ran the repair round on a copy of run 22's databases and
sign-off's extraction of them, in a scratch build folder, on 12 threads.
Trials 22a to 22d ran the fifth round from run 22's fourth-round database,
trial 22e the fourth and fifth rounds from run 22's third-round database.

Readings
--------

Every trial read the same offsets on sign-off's extraction (slow):

==============  =========  ==========================================
Macro           Error      Step
==============  =========  ==========================================
``u_bank_0``    -0.098 ns  buffer ahead of the branch buffer
``u_bank_1``    -0.102 ns  buffer ahead of the branch buffer
``u_bank_2``    -0.041 ns  none
``u_bank_3``    -0.105 ns  buffer ahead of the branch buffer
``u_error``     +0.054 ns  none
``u_history_0`` +0.035 ns  none
``u_history_1`` +0.195 ns  one ``sg13g2_buf_4`` removed (0.188 ns)
``u_power``     +0.158 ns  one ``sg13g2_buf_4`` removed (0.171 ns)
==============  =========  ==========================================

Setup at the end of the fifth round
-----------------------------------

=====  ==========================================================  ================
Trial  Change                                                      Setup WNS, slow
=====  ==========================================================  ================
run 22 none (fifth round, setup margin 0.02 ns)                    +0.009 ns
22a    offsets in the fifth round, ``sg13g2_buf_4`` on the banks   -0.003 ns
22b    as 22a, ``sg13g2_buf_2`` on the banks, margin 0.05 ns       -0.003 ns
22c    as 22b, margin added to the setup uncertainty               -0.003 ns
22d    as 22c, sign-off's extraction read again before the repair  -0.003 ns
22e    offsets in the fourth round, fifth round as 22d             +0.055 ns
=====  ==========================================================  ================

The failing path is the same in 22a to 22d (``u_sequencer.init_count[9]`` to
``bank_write_data[124]``, through eight ``sg13g2_buf_1``). It reads +0.029 ns
on sign-off's extraction at the start of the round, and its wires grow by
about 4 fF once the round's own cells are routed beside them::

    eco_close: slow corner, setup WNS -0.003 ns, TNS -0.00 ns, hold WNS 0.346 ns, TNS 0.00 ns

In 22b the repair found nothing to do (``RSZ-0098 No setup violations
found``), since ``repair_timing`` acts only on negative slack and not on a
slack under ``-setup_margin``. Adding the margin to the setup uncertainty
for the repair (22c) still found nothing. A session of its own showed why:
after the round's own cells are inserted, the timer is left on placement
estimates for every net (+0.011 ns where the extraction read -0.017 ns).
With the extraction read again (22d), the repair found and fixed the one
violating endpoint (``u_lane[0].unit.operand_b_i[2]``, 0.017 ns short with
the margin), but the ``init_count`` path still read above the margin, because
its launch clock passes the mute gate net that the removal of a delay cell
had changed, which then has no extracted parasitics. In 22e the offsets are
corrected in the fourth round, so that the fifth round times every clock net
on sign-off's extraction.

Trial 22e
---------

The fourth round made the same changes as above and ended at +0.018 ns of
setup. The fifth round then found three endpoints short of the margin on
sign-off's extraction (``RSZ-0094``) and ended at +0.055 ns. The trial's
final stage was then judged by sign-off alone (``--only
parasitics,slack,clocks,electrical``), and the own checks of the clock plan
and hold cells ran on it::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    clock-check: slow corner, history, power and error macros  4 pins, planned -0.200, achieved -0.150,
      error +0.050 ns, worst pin u_history_1.macro +0.063 ns, meets 0.15
    clock-check: PASS, slow insertion 2.52 ns skew 0.41 ns, fast insertion 1.18 ns skew 0.23 ns
    hold-buffer-check: PASS, 1747 hold cells, 28510 um2, 2.83% of 1007643 um2 of standard cells (limit 8%)

=========================================  ==============  ==============
Figure                                     Run 22          Trial 22e
=========================================  ==============  ==============
Setup WNS, slow (sign-off)                 +0.009 ns       +0.055 ns
Hold WNS, fast (sign-off)                  +0.145 ns       +0.115 ns
Worst macro offset error, slow             +0.205 ns       +0.063 ns
Skew outside offsets, slow / fast          0.406 / 0.225   0.414 / 0.228
Insertion delay, slow                      2.517 ns        2.524 ns
Shift port skew, slow (sign-off)           0.267 ns        0.267 ns
Clock-pin slew at typ (sign-off)           142.7 ps        142.7 ps
Hold cells                                 2.80%           2.83%
=========================================  ==============  ==============

The flow now carries trial 22e's steps: the offsets in the fourth round
(``flow/eco_signoff.tcl``), and in the fifth round the extraction read again
and a 0.05 ns setup margin in the uncertainty (``flow/eco.tcl``,
``ECO_SETUP_MARGIN``). The trial ran on run 22's databases in a scratch
folder and was not judged by a whole sign-off (DRC, LVS, antenna, power and
IR were not run on it), so it stands in for no clean-checkout build.
