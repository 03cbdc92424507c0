Run 20: the spine 250 um east, routed
=====================================

Run 20 is ``make route`` at b7f9ee3 in the main build folder: the clock stage
of trial 19k (the spine 250 um east of the middle macros, four inverting
stages, delay cells ahead of the branch buffers) on run 19's placed block,
then routing on twelve threads. The clock stage (6 minutes) reproduced trial 19k's
figures exactly, on eight threads against the trial's six::

    cts: clock spine at 1501 um with 16 taps
    cts: 13 mute gate copies, 50 local trees
    cts: balancing core_clk branches to 2.146 ns at the slow corner
    cts: 155 delay cells, branch means 1.770 to 2.189 ns at the slow corner
    cts: slow corner, setup WNS 0.097 ns, TNS 0.00 ns, hold WNS 0.060 ns, TNS 0.00 ns
    cts: fast corner, setup WNS 2.658 ns, TNS 0.00 ns, hold WNS 0.050 ns, TNS 0.00 ns

Routing took 64 minutes beside a CI run, with no global-route overflow and
no detailed-routing violation after the antenna rounds::

    routed: slow corner, setup WNS -1.619 ns, TNS -62.00 ns, hold WNS 0.108 ns, TNS 0.00 ns
    routed: fast corner, setup WNS 3.006 ns, TNS 0.00 ns, hold WNS 0.014 ns, TNS 0.00 ns

The setup misses at slow are for the repair rounds, which follow.

Clock on the routed block
-------------------------

``make clock-check`` read the routed database twice: with the flow's
extraction, and with sign-off's own (``signoff run --only parasitics`` on a
copy of the routed database offered as the final one, 253 s). Both give the
same slow-corner figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock stage
     - Routed, slow (sign-off extraction)
     - Routed, fast (sign-off extraction)
     - Run 18, slow (sign-off extraction)
   * - Mean flip-flop arrival
     - 2.063 ns
     - 2.124 ns
     - 0.965 ns
     - 1.957 ns
   * - Insertion delay
     - 2.34 ns
     - 2.410 ns (``u_normalization.gain_out_q[5]``)
     - 1.116 ns
     - 2.617 ns
   * - Skew outside offsets
     - 0.26 ns
     - 0.353 ns
     - 0.191 ns
     - 1.002 ns
   * - Worst group offset error
     - under 0.09 ns
     - 0.081 ns (banks)
     - 0.061 ns
     - 0.073 ns

::

    clock-check: slow corner, adjusted arrivals less the mean, min -0.184, 1% -0.107, 10% -0.064, median -0.006, 90% +0.083, 99% +0.131, max +0.169 ns
    clock-check: slow corner, skew outside offsets 0.353 ns from settings_mu[12] to u_normalization.gain_out_q[5], meets 0.6 ns
    clock-check: fast corner, skew outside offsets 0.191 ns from settings_mu[12] to u_normalization.gain_out_q[5], meets 0.6 ns
    clock-check: PASS, slow insertion 2.41 ns skew 0.35 ns, fast insertion 1.12 ns skew 0.19 ns

Every limit of the skew plan holds on the routed block at both corners. The
mean arrival rose 0.06 ns after routing where run 19's rose 0.32 ns, and the
skew rose 0.09 ns. ``make clock-routes`` on the clock stage and routed
databases shows no detour left at the top of the tree, and puts the growth
in skew on the spine's horizontal wires, whose lengths differ between the
left and right halves::

    clock-routes: report: class       nets  sinks      HPWL  estimate    routed  r/est r/HPWL
    clock-routes: report: root           3      0      1481      1477      1476   1.00   1.00
    clock-routes: report: spine         14      0      8911      8920      9039   1.01   1.01
    clock-routes: report: 7 nets routed over 300 um and 1.5 times their HPWL, 1337 um beyond HPWL, 0 of them (0 um) with pins on both sides of a macro
    clock-routes: report: spread outside offsets grows by 0.092 ns from the estimate to the routed tree
    clock-routes: report: spine         0.294    0.308    0.268     +0.093   +0.010 The paths that the planned groups serve kept these
slacks on the routed block, before any repair round (setup at slow, hold at
fast):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - Coefficient banks
     - +6.118 ns
     - +1.491 ns
     - +0.025 ns
     - +2.032 ns
   * - History, power and error macros
     - +6.227 ns
     - +2.543 ns
     - +0.076 ns
     - +1.638 ns
   * - Coefficient and power read registers
     - +1.491 ns
     - +1.153 ns
     - +0.092 ns
     - +0.117 ns
   * - Partition-sum accumulators
     - +0.883 ns
     - +1.458 ns
     - +0.083 ns
     - +0.079 ns
   * - Gate-enable registers
     - +3.990 ns
     - +2.594 ns
     - +0.161 ns
     - +0.134 ns

Three repair rounds
-------------------

``make eco`` then ran the first three repair rounds on twelve threads
(07:07 to 08:15). The last round's clock fixes found nothing to do, and
timing closed on the flow's extraction::

    eco: 0 split buffers, 0 leaf buffers
    eco: slow corner, setup WNS 0.036 ns, TNS 0.00 ns, hold WNS 0.334 ns, TNS 0.00 ns
    eco: fast corner, setup WNS 3.007 ns, TNS 0.00 ns, hold WNS 0.120 ns, TNS 0.00 ns

``make clock-check`` on the third round's database, with the flow's
extraction::

    clock-check: slow corner, skew outside offsets 0.344 ns from settings_mu[12] to u_normalization.gain_out_q[5], meets 0.6 ns
    clock-check: fast corner, skew outside offsets 0.171 ns from settings_mu[12] to u_normalization.gain_out_q[5], meets 0.6 ns
    clock-check: PASS, slow insertion 2.40 ns skew 0.34 ns, fast insertion 1.08 ns skew 0.17 ns

Run 18's third round needed the clock fixes, and its fourth and fifth rounds
added port-register taps and gate-copy clones. Whether the fourth and fifth
rounds still have work on this tree is for the next ``make signoff`` to show.

Muted power
-----------

The spine is ungated. ``make mute-power-check`` on the same routed copy,
with sign-off's typical extraction, gives::

    mute-power-check: sustained window 56659 to 91084 ns, standard cells 54.410 mW, macros 24.997 mW left out
    mute-power-check: muted window 114586 to 149300 ns, standard cells 1.156 mW, macros 0.002 mW left out
    mute-power-check: PASS, muted 1.156 mW is 2.1% of sustained 54.410 mW (limit 15%)

Run 18's gated tree gave 1.1% (0.649 mW), so the spine and the gate copies
add about 0.5 mW, close to the skew plan's estimate of 0.7 mW.

Not done
--------

The fourth and fifth repair rounds, the fill, the views and the whole
sign-off had not run when this was recorded. The
repair rounds add clock buffers (fanout splits, leaf buffers and port-register
taps) that move some pins, so the skew plan's limits must be read again on
the final block by ``make signoff``.
