Trials 15a and 15b: balancing the clock tree below the branches
===============================================================

Run 14 missed the skew limit at the slow corner (0.999 ns against 0.6 ns)
with two tails: register subtrees of the small branches that came early,
and registers of mute gate 5's branch that came late. Both trials start from
run 15's placed database, the same clock stage inputs as run 15 and changes
to the clock stage only. Neither is adopted, and the committed clock stage is
the one of run 15.

Cause
-----

Read at the clock stage of run 15 (placement parasitics, clock wires
estimated on Metal4 and Metal5), the arrivals of the 6,231 ``core_clk`` clock
pins spread over 0.672 ns. The tree builder hangs the registers of each
branch on a subtree of their own (``clkbuf_regs_*``) beside the subtree of
the gate copies. The register subtrees of branches 2, 3, 4 and 8 came 0.10 to
0.20 ns before their gate copies, while the stage balanced only the mean of
each whole branch.

The late tail sits in the last tree levels of mute gate 5's branch, which
spans the die. The tree builder left level-4 buffers of that branch driving
leaf buffers 500 to 1,100 um away, where another buffer of the same level
stood within 13 to 290 um. The longest such net (1,122 um, 0.43 pF) reached
the leaf buffer of ``init_address[4]``, which was the latest pin of run 14::

    clkbuf_4_1__f_clock_branch_7_net/X (sg13g2_buf_16)   fanout 6   0.561 pF   1.674 ns
    clkbuf_leaf_13_clock_branch_7_net/X (sg13g2_buf_16)  fanout 4   0.069 pF   2.349 ns

Trial 15a
---------

Two changes to the clock stage:

- Each subtree below a branch buffer (register subtree and gate-copy subtree)
  was balanced on its own to the mean arrival of all sinks. Delay cells went
  in front of the subtree's root and beside it, so the branch buffer still
  drove the long way there. A first version put the cells beside the branch
  buffer, where an ``sg13g2_buf_1`` drove the 500 um branch net and pushed
  branch 8's gate copies 0.5 ns late.
- Every load of a last-level tree net more than 450 um from its driver moved
  to the nearest buffer of the same level and tree, where that buffer was at
  most half as far and drove fewer than eight loads (30 loads moved, all on
  branches 7 and 8).

At the clock stage the spread fell from 0.672 to 0.452 ns, with 16 delay
cells, and mean insertion rose from 1.819 to 1.833 ns. The trial was routed
(72 minutes on seven threads, no overflow, no violation) and read by
``make clock-check``'s script on the routed database before repair, with its
own extraction, beside run 15's routed database read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, routed
     - Trial 15a, routed
   * - Mean flip-flop arrival, slow
     - 1.899 ns
     - 1.967 ns
   * - Insertion delay, slow
     - 2.665 ns (``bank_address[1]``)
     - 2.866 ns (``slot_parity``), misses
   * - Skew outside offsets, slow
     - 1.099 ns
     - 0.996 ns
   * - Skew outside offsets, fast
     - 0.751 ns
     - 0.756 ns
   * - Gate-enable registers, slow
     - -0.252 ns (plan -0.25)
     - +0.056 ns, misses by 0.306 ns

Read with the same extraction, the earliest pin came 0.29 ns before the
mean (run 15: 0.45 ns), but the latest came 0.80 ns after it (run 15:
0.69 ns). The moved leaf buffers of the sequencer's registers
(``init_address``, ``skip_count``, ``slot_parity``), in the middle of the north
half, landed on one level-4 buffer 270 to 420 um away, which then drove eight
loads over a long net. No
buffer of that level stands near those registers, so moving loads between
existing buffers cannot serve them. The balancing also moved the free
registers' subtree to the mean, and with it the two gate-enable registers
that the skew plan places 0.25 ns early. The trial was stopped after routing,
since the repair rounds would only add delay.

Trial 15b
---------

Trial 15b replaced the moves by regional trees. A branch with more than 450
direct loads was halved by location until each region held 450 or fewer,
behind an ``sg13g2_buf_16`` at the region's centre, and each region got a
tree of its own (branch 5 and branch 7 in four regions, branch 6 in two). The
subtree balancing of 15a stayed, except for the subtree of the gate-enable
registers. At the clock stage no last-level net of branch 7 spanned more than
450 um, but the region trees came 0.14 to 0.39 ns after the other branches,
behind one more buffer and the long wires from the branch buffer to the
region buffers. Balancing to them raised mean insertion to 1.999 ns, and the
spread grew to 1.125 ns, so the trial was not routed.

What was not checked
--------------------

Neither trial went through the repair rounds or sign-off, and trial 15b was
judged at the clock stage only. The clock-stage spreads come from a scratch
script that read every ``core_clk`` clock pin's slow arrival in the clock
stage's own timing setup; it is not part of the repository.
