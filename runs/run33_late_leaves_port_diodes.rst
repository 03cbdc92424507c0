Run 33: late register leaves and input port diodes
===================================================

Run 32's block passed sign-off but failed two own checks. ``make
clock-check`` found ten read register clock pins on the left half of spine
row 2 up to 0.186 ns late of their plan at slow, against 0.15 ns, because
the fourth repair round corrected early leaves only. ``make antenna-check``
found the hold cell on input port ``err_data[61]`` at 202.7 against 200,
because the flow put diodes only on macro nets.

Changes
-------

- The register group step of the repair rounds is now
  ``flow/eco_offsets.tcl``, run in the fourth and in the fifth round and
  judged at the slow and the fast corner. A leaf whose planned pins average
  more than 0.10 ns early at either corner is delayed as before. The planned
  pins of a leaf whose latest one is more than 0.08 ns late at either corner
  (behind a gate copy, the gate copy's clock pin) are fed from the clock net,
  two or more buffer levels up their own path, whose predicted worst error
  is smallest, through shared ``sg13g2_buf_16`` taps of at most eight pins,
  grouped by location. Trial 33a ("Trial 33a: late register leaves and
  input port diodes on run 32's rounds") led to the shared taps.
- ``guard_input_ports`` in ``flow/macro_diodes.tcl`` puts an
  ``sg13g2_antennanp`` on the nearest free sites within 80 um of every gate
  on an input port's net, tags it with its port and joins it back after each
  repair, wherever the flow joins the macro diodes. Placement guards the
  ports after its first legalization and legalizes again. The fourth round's
  input hold step leaves diodes out when it looks for a port's input buffer.
- ``make signoff`` runs the own checks that read only the layout beside
  sign-off, and ``make clock-check`` and ``make mute-power-check``, which
  read its extraction, after it.

Run
---

Run 33 is a clean checkout of 56b87e9 with an empty build folder and an
empty home folder, built by ``make signoff SIGNOFF_RECORD=--record``, with
routing and the repair rounds on 12 threads and sign-off on 8 jobs. The
checkout lay outside the project's folder, so the ``lock`` check had
nothing to compare there. ``signoff run ... --only lock`` in the project's
folder, on the same files, passed. The commit that records the run changes
documents, run records, ``signoff/pending``, ``runs/signoff.csv`` and the
layout picture from 56b87e9. Of these only the skew plan is read by a
check, ``make clock-check``, and its table of planned offsets is unchanged.

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           under 1
Placement                 2
Clock tree                5
Routing                   32
Three repair rounds       41
Fourth round              9
Fifth round               14
Fill, GDS, Activ fill     7
Views                     6
Sign-off                  37
Own checks after it       21
Total                     175
========================  =======

A CI run of 56b87e9 shared the machine during placement and the first 15
minutes of routing. The strict antenna deck (15 minutes on eight threads),
the density deck, the scan and hold checks and the views fault case ran
beside sign-off.

Diodes
------

Placement put 244 diodes on input port nets after its first legalization,
the tree stage seven more (the clock ports' gates), and the third, fourth
and fifth rounds one each. The final block has 254 of them, and every gate
on an input port's net has a diode on its net, the farthest 82.8 um away
(86.6 um after the third round). The 2,296 macro pin diodes stay within
34.2 um of their pins. Global routing had no overflow, and detailed routing
ended with 0 violations after routing and after every repair round.

Clock leaves
------------

On sign-off's extraction of the third round, the fourth round found the
same seven leaves of ``clock_region_1_2_datapath_B`` late as in run 32, up
to +0.157 ns at slow and +0.075 ns at fast, and fed their sixteen read
registers through two taps on ``clknet_0_clock_region_1_2_datapath_B_net``,
predicting each within 0.049 ns of plan. It delayed nine early
leaves. The fifth round found no late leaf and delayed four early ones, each
0.100 or 0.101 ns early at slow.

``make clock-check`` on the final block::

    clock-check: slow corner, coefficient and power read registers   0 of 288 pins over 0.15 ns, mean offset -0.021 ns, worst pin bank_data[107] arrival 1.980 ns, plan +0.000 ns, error -0.081 ns, meets 0.15
    clock-check: slow corner, partition-sum accumulators             0 of 192 pins over 0.15 ns, mean offset -0.042 ns, worst pin estimate_q[23] arrival 1.963 ns, plan +0.000 ns, error -0.099 ns, meets 0.15
    clock-check: PASS, slow insertion 2.41 ns skew 0.39 ns offset error 0.099 ns, fast insertion 1.12 ns skew 0.22 ns offset error 0.062 ns

The sixteen tapped pins end between -0.026 and -0.010 ns at slow and
between -0.004 and +0.011 ns at fast. ``u_normalization.read_data[0]``,
run 32's worst pin at +0.186 ns, is at -0.026 ns.

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``. The strict antenna deck on the
final GDS::

    antenna-check: PASS, no antenna marker in 31 rules of the strict deck

=========================================  ==============  ==============
Figure                                     Run 32          Run 33
=========================================  ==============  ==============
Sign-off                                   PASS            PASS
Strict antenna deck, worst gate            202.7 (port)    none over 200
Worst planned pin off its plan, slow       0.186 ns        0.099 ns
Worst planned pin off its plan, fast       0.104 ns        0.062 ns
Setup WNS, slow                            +0.100 ns       +0.055 ns
Hold WNS, fast                             +0.111 ns       +0.130 ns
Skew outside offsets, slow (clock-check)   0.370 ns        0.395 ns
Insertion delay, slow (clock-check)        2.379 ns        2.411 ns
Hold cells, share of cell area             3.10%           2.98%
Cell area (sign-off)                       1.0368 mm2      1.0373 mm2
Power (sign-off)                           79.48 mW        79.54 mW
IR drop, worse rail                        0.11%           0.12%
Clock-pin slew at typ                      143.3 ps        139.3 ps
Port-register skew, core_clk, slow         0.192 ns        0.185 ns
Wire length                                3.709 m         3.712 m
=========================================  ==============  ==============

The slow-corner setup path is ``tx_valid`` to the gate input of the clock
gate copy ``_158198__copy_1271`` (+0.055 ns), a port path like run 32's
``tx_first`` path. The fast-corner hold paths are
``u_ring.core_end.request_hold[2]`` to ``scan_out[0]`` in shift mode
(+0.130 ns) and ``u_lane[0].unit.coefficient_6[49]`` to
``u_lane[0].unit.scaled_i[16]`` in func (+0.145 ns).

Own checks
----------

``make signoff`` ended with status 0. Every own check passed, and the
views check passed its eight parts and the GDS part on the built views::

    antenna-check: PASS, no antenna marker in 31 rules of the strict deck
    clock-check: PASS, slow insertion 2.41 ns skew 0.39 ns offset error 0.099 ns, fast insertion 1.12 ns skew 0.22 ns offset error 0.062 ns
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    hold-buffer-check: PASS, 1866 hold cells, 30455 um2, 2.98% of 1021054 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.168 mW is 2.1% of sustained 54.471 mW (limit 15%)
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    scan-shift: PASS, 8 chains shift their exact lengths
    utilization-check: PASS, 53.48% starting utilization (target 53% within 1 point)
    views-check-fault: the check rejected views with an empty LEF, as it must

The density deck gives Activ 35.63% and Metal1 to Metal5 36.9% to 45.4%.
The scan chains keep run 30's lengths: 136 on chain 0 and 890 or 891 on
chains 1 to 7.

Not run on this build: sign-off with the release bars, ``make
clock-check-fault``, ``make current-check`` and ``make
current-check-fault``, ``make clock-routes``, the other cases of ``make
check-faults`` and ``make mutant-proof`` (the last runs in CI).
