Flow runs
=========

Each row is one run of the flow on the full design. Until the clock tree is
built, slack is read with ideal clocks and placement parasitics at the slow
corner, and hold is not yet repaired. The record named in a row gives the
cause and the change that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Utilization
   * - 1, ABC area script
     - Arithmetic mapping in synthesis
     - placed
     - -3.732
     - -494.29
     - -0.718
     - not routed
     - not routed
     - 0.9957
     - 59.7%
   * - 2, Booth multipliers
     - Arithmetic mapping in synthesis
     - placed
     - -3.219
     - -418.48
     - -0.719
     - not routed
     - not routed
     - 0.8985
     - 58.9%
   * - 3, Kogge-Stone adders
     - Arithmetic mapping in synthesis
     - placed
     - -1.746
     - -231.58
     - -0.720
     - not routed
     - not routed
     - 0.9355
     - 58.3%
   * - 4, revised normalization unit
     -
     - placed
     - -1.643
     - -204.52
     - -0.713
     - not routed
     - not routed
     - 0.9210
     - 58.2%
   * - 5, revised top level
     - Placement checks
     - placed, checked
     - -1.342
     - -101.85
     - -0.708
     - not routed
     - not routed
     - 0.8933
     - 58.4%
   * - 6, revised lanes
     - Placement checks
     - placed, checked
     - 0.243
     - 0.00
     - -0.701
     - not routed
     - not routed
     - 0.8678
     - 56.1%
   * - 6, clock tree
     - Run 6: clock tree and routing
     - clock tree
     - 0.065
     - 0.00
     - 0.050
     - not routed
     - not routed
     - 0.9848
     - 59.9%
   * - 6, routed
     - Run 6: clock tree and routing
     - routed, GDS
     - -0.687
     - -34.50
     - -0.410
     - 0
     - 0
     - 0.9951
     - 60.2%
   * - 7, branch clock tree, routed
     - Runs 7 to 9: clock branches and routed repair
     - routed
     - -1.178
     - -27.49
     - -0.040
     - 0
     - 0
     - 0.9621
     - 59.2%
   * - 8, macro branches, routed
     - Runs 7 to 9: clock branches and routed repair
     - routed
     - -1.788
     - -27.05
     - -0.077
     - 0
     - 0
     - 0.9626
     - 59.2%
   * - 9, run 8 routed again, saved before extraction
     - Runs 7 to 9: clock branches and routed repair
     - routed, signed off whole (before repair)
     - -1.788
     - -27.05
     - -0.077
     - 0
     - 0
     - 0.9626
     - 59.2%
   * - 9, repair after routing
     - Runs 7 to 9: clock branches and routed repair
     - repaired, GDS
     - -1.045
     - -3.49
     - -0.004
     - 0
     - 0
     - 0.9641
     - 59.2%
   * - 12, centre trunk, Metal5 capacitance fitted
     - Runs 11 to 13: clock tree from the centre
     - clock tree
     - 0.120
     - 0.00
     - 0.067
     - not routed
     - not routed
     - 0.9407
     - 58.5%
   * - 13, mute gates held at the centre
     - Runs 11 to 13: clock tree from the centre
     - clock tree
     - 0.167
     - 0.00
     - 0.077
     - not routed
     - not routed
     - 0.9397
     - 58.4%
   * - 13, routed
     - Runs 11 to 13: clock tree from the centre
     - routed
     - -1.413
     - -23.26
     - -0.681
     - 0
     - 0
     - 0.9515
     - 58.8%
   * - 13, repair after routing
     - Runs 11 to 13: clock tree from the centre
     - repaired, GDS, signed off whole
     - -0.094
     - -0.18
     - -0.306
     - 0
     - 0
     - 0.9549
     - 58.9%
   * - 14, gate copies of six within 60 um
     - Runs 11 to 13: clock tree from the centre
     - clock tree
     - 0.128
     - 0.00
     - 0.062
     - not routed
     - not routed
     - 0.9894
     - 60.1%
   * - 14, routed
     - Run 14: gate copies of six, repair in two rounds
     - routed
     - -2.372
     - -49.50
     - -0.270
     - 0
     - 0
     - 0.9994
     - 60.4%
   * - 14, first repair round
     - Run 14: gate copies of six, repair in two rounds
     - repaired once
     - 0.049
     - 0.00
     - 0.072
     - 0
     - 0
     - 1.0023
     - 60.5%
   * - 14, second repair round
     - Run 14: gate copies of six, repair in two rounds
     - repaired twice, GDS, signed off whole
     - 0.050
     - 0.00
     - 0.072
     - 0
     - 0
     - 1.0032
     - 60.5%
   * - 14, clock repair trial
     - Run 14: gate copies of six, repair in two rounds
     - repaired once, not adopted
     - 0.043
     - 0.00
     - 0.151
     - 0
     - 0
     - 1.0067
     - 60.6%
   * - 15, clean-checkout release build, routed
     - Run 15: clean-checkout release build
     - routed
     - -1.178
     - -19.95
     - -0.344
     - 0
     - 0
     - 1.0024
     - 60.5%
   * - 15, three repair rounds
     - Run 15: clean-checkout release build
     - repaired three times, GDS, views, signed off whole
     - 0.032
     - 0.00
     - 0.203
     - 0
     - 0
     - 1.0136
     - 60.9%
   * - 15a, subtree balancing and far loads moved
     - Trials 15a and 15b: balancing the clock tree below the branches
     - routed, not adopted
     - -2.311
     - -114.35
     - -0.036
     - 0
     - 0
     - 1.0005
     - 60.4%
   * - 15b, regional trees
     - Trials 15a and 15b: balancing the clock tree below the branches
     - clock tree, not adopted
     - 0.019
     - 0.00
     - 0.100
     - not routed
     - not routed
     - 0.9983
     - 60.4%
   * - 16, fourth repair round on sign-off's extraction
     - Run 16: a fourth repair round on sign-off's extraction
     - repaired four times, GDS, views
     - 0.064
     - 0.00
     - 0.202
     - 0
     - 0
     - 1.0164
     - 60.9%
   * - 17, fifth repair round for slew and hold (scratch folder)
     - Run 17: a fifth repair round for slew and hold
     - repaired five times, filled
     - 0.027
     - 0.00
     - 0.226
     - 0
     - 0
     - 1.0245
     - 61.2%
   * - 18, whole sign-off on the fifth-round database
     - Run 18: the whole sign-off on the fifth-round database
     - run 17's final database and views, SIGNOFF PASS
     - 0.027
     - 0.00
     - 0.091 (sign-off, fast)
     - 0
     - 0
     - 1.0245
     - 61.2%
   * - 19, regional clock distribution, spine beside the macros
     - Run 19: the regional clock distribution routed
     - routed (repair rounds stopped)
     - -0.397
     - -1.85
     - 0.003
     - 0
     - 0
     - 0.9993
     - 60.4%
   * - 20, spine 250 um east, four inverting stages
     - Run 20: the spine 250 um east, routed
     - repaired three times (flow extraction)
     - 0.036
     - 0.00
     - 0.120
     - 0
     - 0
     - 1.0023
     - 60.5%
   * - 21, clean-checkout build of the regional distribution
     - Run 21: clean-checkout build of the regional clock distribution
     - whole sign-off, SIGNOFF FAIL on shift-mode port skew
     - 0.023
     - 0.00
     - 0.145 (sign-off, fast)
     - 0
     - 0
     - 1.0100
     - 60.7%
   * - 22, ring tree delayed in shift mode
     - Run 22: clean-checkout build with the ring tree delayed in shift mode
     - whole sign-off, SIGNOFF PASS; clock-check misses one macro offset
     - 0.009
     - 0.00
     - 0.145 (sign-off, fast)
     - 0
     - 0
     - 1.0091
     - 60.7%
   * - 22a to 22d, macro offsets in the fifth round
     - Trials 22a to 22e: macro clock offsets in the repair rounds
     - fifth round on run 22's databases, not adopted
     - -0.003
     - -0.00
     - 0.093 (flow, fast)
     - 0
     - 0
     - 1.0090
     - 60.7%
   * - 22e, macro offsets in the fourth round
     - Trials 22a to 22e: macro clock offsets in the repair rounds
     - fifth round on run 22's databases, adopted; sign-off slack and clocks only
     - 0.055
     - 0.00
     - 0.115 (sign-off, fast)
     - 0
     - 0
     - 1.0095
     - 60.7%
   * - 22f, metal fill of the block's own
     - Trial 22f: metal fill for the kit's density rules
     - final stage on run 22's database, adopted; density deck, DRC and LVS only
     - 0.009
     - 0.00
     - 0.136 (flow, fast)
     - 0
     - 0
     - 1.0091
     - 60.7%
   * - 23a, Activ fill in the flow
     - Trial 23a: Activ fill in the flow
     - stream-out of trial 22f's block, adopted; density deck, DRC and LVS only
     - 0.009
     - 0.00
     - 0.136 (flow, fast)
     - 0
     - 0
     - 1.0091
     - 60.7%
   * - 23, release build 1.1
     - Run 23: release build 1.1
     - sign-off, SIGNOFF PASS, every own check passing
     - 0.055
     - 0.00
     - 0.115 (sign-off, fast)
     - 0
     - 0
     - 1.0095
     - 60.7%
   * - 23b, fast-corner SPEF scaled right
     - Trial 23b: fast-corner SPEF scaled right in the repair rounds
     - repair rounds and final stage from run 23's routed database, adopted; sign-off slack, clocks and electrical only
     - 0.082
     - 0.00
     - 0.118 (sign-off, fast)
     - 0
     - 0
     - 1.0093
     - 60.7%
   * - 23c, ECO 1 patch
     - Trial 23c: ECO 1 patch on the repaired block
     - ECO 1 patch applied and legalized on run 23's repaired block, not routed
     - 0.066
     - 0.00
     - -0.074 (flow estimate, fast)
     - not routed
     - not routed
     - 1.0127
     - 60.8%
   * - 24, frozen design of ECO 1
     - Run 24: the frozen design of ECO 1
     - sign-off, SIGNOFF PASS, every own check passing
     - 0.082
     - 0.00
     - 0.118 (sign-off, fast)
     - 0
     - 0
     - 1.0093
     - 60.7%
   * - 25, ECO 1 on run 24
     - Run 25: ECO 1 on the frozen block
     - ECO 1 rounds on run 24's repaired block and sign-off, SIGNOFF FAIL (port buffers, clock-pin slew at typ); DRC and own checks not finished
     - +0.096 (flow, slow); sign-off slack passed
     - 0.00
     - sign-off slack passed; figure not recorded
     - 0
     - sign-off routing passed
     - not recorded
     - not recorded
   * - 26, frozen design rebuilt
     - Run 26: the frozen design rebuilt from a clean checkout
     - sign-off, SIGNOFF PASS, every own check passing; stopped at the start of ECO 1
     - 0.082
     - 0.00
     - 0.118 (sign-off, fast)
     - 0
     - 0
     - 1.0093
     - 60.7%
   * - 27, ECO 1 on run 26
     - Run 27: ECO 1 on run 26's database
     - ECO 1 rounds and sign-off, SIGNOFF FAIL (clock-pin slew at typ, port buffers, record); own checks not run
     - 0.052 (sign-off, slow)
     - 0.00
     - 0.086 (sign-off, fast)
     - 0
     - 0
     - 1.0140
     - 60.9%
   * - 28, ECO 1 beside the frozen sign-off
     - Run 28: ECO 1 beside the frozen sign-off
     - frozen sign-off PASS with every own check passing; ECO 1 sign-off FAIL (clock-pin slew at typ; electrical and record only for stale pending rows)
     - 0.044 (sign-off, slow)
     - 0.00
     - 0.085 (sign-off, fast)
     - 0
     - 0
     - 1.0139
     - 60.9%
   * - 29, ECO 1 with sited registers
     - Run 29: ECO 1 with its registers sited beside their clock leaves
     - ECO 1 sign-off, SIGNOFF PASS, every own check passing
     - 0.092 (sign-off, slow)
     - 0.00
     - 0.130 (sign-off, fast)
     - 0
     - 0
     - 1.0139
     - 60.9%
   * - 30a, folded RTL (trial)
     - Trials 30a and 30b: the folded RTL, and early register leaves
     - sign-off, SIGNOFF FAIL on record only (figures still the frozen block's); every own check of its commit passing, ten read register clock pins 0.153 ns early under the per-pin offset check
     - 0.035 (sign-off, slow)
     - 0.00
     - 0.130 (sign-off, fast)
     - 0
     - 0
     - 1.0038
     - 60.5%
   * - 30b, early register leaves (trial)
     - Trials 30a and 30b: the folded RTL, and early register leaves
     - fourth and fifth repair rounds on trial 30a's third round, clock check only
     - 0.026 (flow, slow)
     - 0.00
     - 0.086 (flow, fast)
     - not recorded
     - not checked
     - not recorded
     - not recorded
   * - 30, release build 1.2
     - Run 30: release build 1.2
     - sign-off, SIGNOFF PASS, every own check passing
     - 0.267
     - 0.00
     - 0.108 (sign-off, fast)
     - 0
     - 0
     - 1.0166
     - 61.0%
   * - 31, rebuild after the crossing reasons changed
     - Run 31: rebuild after the crossing reasons changed
     - sign-off, SIGNOFF PASS, every own check passing
     - 0.267
     - 0.00
     - 0.108 (sign-off, fast)
     - 0
     - 0
     - 1.0166
     - 61.0%
   * - 32, antenna diodes at the macros
     - Run 32: antenna diodes at the macros
     - sign-off, SIGNOFF PASS; make antenna-check and make clock-check fail
     - 0.100
     - 0.00
     - 0.111 (sign-off, fast)
     - 0
     - 0
     - 1.0368
     - 61.6%
   * - 33a, late register leaves and input port diodes (trial)
     - Trial 33a: late register leaves and input port diodes on run 32's rounds
     - fourth and fifth repair rounds on run 32's third round, GDS and make antenna-check only
     - 0.109 (flow, slow)
     - 0.00
     - 0.082 (flow, fast)
     - not recorded
     - 0
     - 1.0381
     - 61.7%
   * - 33, late register leaves and input port diodes
     - Run 33: late register leaves and input port diodes
     - sign-off, SIGNOFF PASS, every own check passing
     - 0.055
     - 0.00
     - 0.130 (sign-off, fast)
     - 0
     - 0
     - 1.0373
     - 61.6%
