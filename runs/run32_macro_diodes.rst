Run 32: antenna diodes at the macros
====================================

The SRAM LEFs give each pin's gate or diffusion area and a partial metal
area on Metal2, and ``check_antennas``, which sign-off's ``antenna`` check
runs, still passes nets that cross a macro's edge while the GDS breaks the
kit's cumulative antenna rule on them. The kit's antenna deck passes most of them too, because it
counts a diode or a driver that only a higher metal joins. On release 1.2's
block a strict copy of the deck, which counts each layer's metal unless a
diode or driver joins the gate on that layer or below, gives four such nets
over the limit of 200. No run recorded here measured these figures:

=========================================  ===========  ==========
Net                                        Ratio        Layer
=========================================  ===========  ==========
``u_error.macro/A_ADDR[4]``                249          Metal4
``u_power.macro/A_ADDR[6]``                234          Metal3
``u_error.macro/A_ADDR[7]``                227          Metal4
``u_bank_0.macro/A_CLK``                   221          Metal3
=========================================  ===========  ==========

Fix
---

Placement now fixes one ``sg13g2_antennanp`` beside each of the 2,296 macro
signal pins (1,880 inputs, the tied BIST and mask pins included, and 416
outputs) in the nearest free sites outside the macro, before global
placement, so that the logic is placed around them. The diode at an output
guards the register that placement pulls to the same pin. Each diode keeps
its pin in the property ``macro_pin`` and is joined again to the pin's net
after placement's repair, after the clock tree (the ``A_CLK`` diodes), before
global routing and in every repair round, because hold and tie repair split
those nets (1,433 diodes moved to a new net at placement, 397 at the clock
tree). A gate that a macro output drives with no diode within 25 um gets one
beside it (110 in the final block). Placement's pull of data registers now
leaves diodes out when it counts a macro output's loads.

The new own check ``make antenna-check`` runs the strict copy of the kit's
deck, made at run time, on the final GDS. ``make antenna-check-fault``
shows it failing on a small layout where a gate's driver joins only on
Metal5, and passing the same layout with a diode beside the gate.

Run
---

Run 32 is a clean checkout of 2e98043 with an empty build folder and an
empty home folder, built by ``make signoff SIGNOFF_RECORD=--record``, with
routing and the repair rounds on 12 threads and sign-off on 8 jobs. The
checkout lay outside the project's folder, so the ``lock`` check had
nothing to compare there. ``signoff run ... --only lock`` in the project's
folder, on the same files, passed.

========================  =======
Stage                     Minutes
========================  =======
Synthesis                 1
Floorplan, grid           under 1
Placement                 3
Clock tree                6
Routing                   26
Three repair rounds       39
Fourth round              12
Fifth round               20
Fill, GDS, Activ fill     11
Views                     9
Sign-off                  51
Own checks                65
Total                     244
========================  =======

A CI run shared the machine during placement and routing, and a second one,
with two runs of the antenna decks, during sign-off and the own checks.

On the placed block every macro input has its diode within 34.2 um of the
pin (median 15.2 um, with the halo at 10 um), and every gate that a macro
drives within 34.1 um (median 15.1 um). Every repair round kept each guarded
pin's nearest diode within 34.2 um, except the second, which read 81.4 um
for one gate that the third round replaced. Global routing had no overflow,
and detailed routing ended with 0 violations after routing and after every
repair round.

Result
------

Sign-off gave ``SIGNOFF PASS tralee_ics: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record`` (``record`` because the run
renewed it). Its ``antenna`` check passed, as it did on release 1.2's
block.

The strict deck on the final GDS finds one gate over the limit, and no net
at a macro::

    antenna-check: Ant.b_Metal5 at (53.005, 847.735) um, ratio 202.7, limit 200
    antenna-check: FAIL, 6 violations in 3 rules (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), worst ratio 202.7 on Metal5 (Ant.b_Metal5, limit 200) at (53.005, 847.735) um

The six markers are the two poly fingers of one gate, the input of the hold
cell ``hold28949`` on input port ``err_data[61]``, at the cumulative limits
of Metal5 and both top metals. The net carries 11.0 um2 of Metal4 and
10.4 um2 of Metal5 over 0.109 um2 of gate, with no diode and no driver in
the block. The kit's unmodified antenna deck, run on the same GDS, gives
the same 202.7 on the same gate and nothing else. The flow puts diodes only
on macro nets. A diode beside the first gate of each input port would cover
this case and has not been built.

``make clock-check`` fails at slow on ten read registers of the
coefficient and power reads, up to 0.186 ns late of their plan against
0.15 ns::

    clock-check: slow corner, coefficient and power read registers   10 of 288 pins over 0.15 ns, mean offset -0.020 ns, worst pin u_normalization.read_data[0] arrival 2.256 ns, plan +0.000 ns, error +0.186 ns, misses 0.15
    clock-check: FAIL, 1 misses, slow insertion 2.38 ns skew 0.37 ns offset error 0.186 ns, fast insertion 1.11 ns skew 0.22 ns offset error 0.104 ns

The same pin was the worst of run 30, 0.143 ns late, on a leaf on the left
half of spine row 2. The fourth repair round delays early leaves only, and
the new placement made the clock tree's insertion at slow 0.06 ns shorter
(2.379 ns against 2.439 ns), which left this late leaf further from the
group. The macros meet their offsets (worst 0.084 ns, ``u_history_0``).

=========================================  ==============  ==============
Figure                                     Run 30 (1.2)    Run 32
=========================================  ==============  ==============
Sign-off                                   PASS            PASS
Strict antenna deck, worst gate            not run here    202.7 (port)
Nets at a macro over 200 (strict deck)     four reported   none
Setup WNS, slow                            +0.267 ns       +0.100 ns
Hold WNS, fast                             +0.108 ns       +0.111 ns
Skew outside offsets, slow (clock-check)   0.412 ns        0.370 ns
Insertion delay, slow (clock-check)        2.439 ns        2.379 ns
Worst planned pin off its plan, slow       0.143 ns        0.186 ns
Hold cells, share of cell area             2.97%           3.10%
Cell area (sign-off)                       1.0166 mm2      1.0368 mm2
Power (sign-off)                           79.64 mW        79.48 mW
IR drop, worse rail                        0.12%           0.11%
Clock-pin slew at typ                      138.5 ps        143.3 ps
Port-register skew, core_clk, slow         0.170 ns        0.192 ns
Wire length                                3.843 m         3.709 m
=========================================  ==============  ==============

The slow-corner setup path is now ``tx_first`` to the gate input of a clock
gate copy (+0.100 ns), and the fast-corner hold path ``tx_valid`` to
``u_input.offered_valid`` (+0.116 ns in func, +0.111 ns in shift mode).

Own checks
----------

``make signoff`` ended with status 2, because two own checks failed. The
others passed, and the views check passed its eight parts and the GDS part
on the built views::

    antenna-check: FAIL, 6 violations in 3 rules (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), worst ratio 202.7 on Metal5 (Ant.b_Metal5, limit 200) at (53.005, 847.735) um
    clock-check: FAIL, 1 misses, slow insertion 2.38 ns skew 0.37 ns offset error 0.186 ns, fast insertion 1.11 ns skew 0.22 ns offset error 0.104 ns
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules
    hold-buffer-check: PASS, 1942 hold cells, 31696 um2, 3.10% of 1022070 um2 of standard cells (limit 8%)
    mute-power-check: PASS, muted 1.176 mW is 2.2% of sustained 54.417 mW (limit 15%)
    reset-x: PASS, 0 unknown of 8153 samples of the control outputs
    scan-shift: PASS, 8 chains shift their exact lengths
    utilization-check: PASS, 53.48% starting utilization (target 53% within 1 point)
    views-check-fault: the check rejected views with an empty LEF, as it must

The strict deck took 15 minutes on eight threads in ``make signoff``, and
20.5 minutes on four threads in a run of its own during sign-off. The
density deck gives Activ 35.62% and Metal1 to Metal5 36.8% to 45.4%.

Not run on this build: sign-off with the release bars, ``make
clock-check-fault``, ``make current-check`` and ``make
current-check-fault``, ``make clock-routes``, the other cases of ``make
check-faults`` and ``make mutant-proof`` (the last runs in CI).
