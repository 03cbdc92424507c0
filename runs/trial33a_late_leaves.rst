Trial 33a: late register leaves and input port diodes on run 32's rounds
=======================================================================

Run 32 missed the skew plan at slow on ten read register clock pins, up to
0.186 ns late, and one input port net, ``err_data[61]``, broke the kit's
antenna rule at 202.7 in the GDS. This trial ran the fourth and fifth repair
rounds, fill, GDS and ``make antenna-check`` again on a copy of run 32's
build, from its third round's database (``eco.odb``) and the sign-off
extraction of it, with a first version of two changes:

- the register group step of the repair rounds, moved to
  ``flow/eco_offsets.tcl`` and run in the fourth and the fifth round, fed a
  leaf whose latest planned pin was over 0.08 ns late from a clock net two
  or more buffer levels up, through one new ``sg13g2_buf_8`` for each leaf,
  on the net with the smallest predicted error where that net had fewer
  than eight loads; its early step triggered at 0.08 ns;
- every gate on an input port's net got a diode on that net within 25 um,
  joined wherever the flow joins the macro diodes.

No sign-off and no other own check was run on the trial.

Late leaves
-----------

The fourth round found seven late leaves on spine row 2's left half, all on
``clock_region_1_2_datapath_B``, up to +0.192 ns at slow and +0.105 ns at
fast. Four took a tap each on ``clknet_0_clock_region_1_2_datapath_B_net``
(predicted within 0.021 ns of plan), which then had eight loads. One found
no room. Two took ``clock_region_1_2_datapath_B_net`` one level higher,
predicted at -0.138 ns. The fifth round, on sign-off's extraction of the
fourth round's filled block, measured those two at -0.138 and -0.134 ns at
slow and delayed them as early leaves. The leaf left without a tap had
moved from +0.150 to +0.224 ns at slow, and the fifth round could not feed
it, since its net had no room left.

The step now gives the pins that choose one net shared ``sg13g2_buf_16``
taps of at most eight pins each, grouped by location, so that on run 32's
final block all sixteen late pins of the seven leaves go on two taps on
``clknet_0_clock_region_1_2_datapath_B_net``, predicted within 0.019 ns. The
early step triggers at 0.10 ns again: at 0.08 ns it delayed 45 leaves in the
fourth round, against 13 in run 32.

The rounds kept setup at +0.046 ns (fourth) and +0.109 ns (fifth) at slow
and hold at +0.082 ns at fast, on the flow's extraction.

Input port diodes
-----------------

The fourth round added 246 diodes on input port nets and the fifth another
106. Legalization had moved diodes up to 76 um from the input buffers that
placement packs along the block's west edge, where no site within 25 um
was free, so each round found those gates unguarded and added more. The
flow now puts each new diode on the nearest free sites within 80 um of its
gate and counts a gate as guarded by a diode on its net within that reach,
and placement guards the ports after its first legalization, when the free
sites are known.

``make antenna-check`` on the trial's GDS::

    antenna-check: PASS, no antenna marker in 31 rules of the strict deck

Every input port net carries a diode, and no gate in the trial's GDS is
over the limit.
