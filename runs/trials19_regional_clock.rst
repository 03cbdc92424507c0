Trials 19a to 19k: a clock distribution by region
=================================================

Runs 14 to 18 built one tree below each mute gate, and every gate's branch
spanned the die. ``make clock-routes`` on run 18 found that the growth in
skew from the clock stage (0.700 ns) to the routed block (1.168 ns, flow
extraction) came almost all from tree nets with pins on both sides of a
middle macro: 28 nets over 300 um were routed 1.5 to 4.8 times their length
around the macros, which block Metal1 to Metal4. The latest pin
(``bank_address[1]``) lost 0.78 of its 0.83 ns of growth on two such nets.
The same report found that the clock stage estimated horizontal clock wire
with no resistance, because the flow's Metal5 capacitance fit
(``set_layer_rc -layer Metal5 -capacitance``) writes zero for the resistance
it is not given.

These trials ran the clock stage alone on the placed block, on eight threads
(six for 19b to 19e), each in a scratch folder, and read the result with
``make clock-check-cts``. Trials 19a to 19e start from run 18's placed
block, and 19f from the placed block of the committed flow with the Metal5
resistance restored, whose timing figures equal run 18's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
   * - 19a
     - Sinks cut into a 4 by 4 grid of equal regions, an H-tree of
       ``sg13g2_buf_16`` from the sinks' centre to their centres, mute-gate
       copies at each tap, a branch buffer for gate copies and one for
       registers and macros, every branch delayed to the latest branch
   * - 19b
     - ``sg13g2_inv_16`` at every H-tree stage, each macro on a branch of its
       own, branches delayed to the mean
   * - 19c
     - Kinds of more than 128 sinks split into parts, each with a branch
       buffer
   * - 19d
     - No split; branches delayed to the arrival that 90% of the sinks reach
   * - 19e
     - Branches delayed to the latest branch
   * - 19f
     - Region rows ending at the middle macro rows, a spine of inverters 25 um
       east of the middle macros for the vertical levels, clock wire at the
       extraction's 0.44 ohm/um and 0.189 fF/um, macros delayed to planned
       early offsets (banks -0.30 ns, the others -0.20 ns)

Results
-------

Figures are at the slow corner on the clock stage's own estimate, except
where fast is named. Skew is outside the planned offsets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tap arrival (ns)
     - Mean arrival (ns)
     - Latest pin (ns)
     - Skew (ns)
     - Note
   * - 19a
     - 1.34
     - 2.236
     - 2.491
     - 0.626
     - banks 0.38 ns early, hung near the roots of shared trees
   * - 19b
     - about 1.0
     - 1.954
     - 2.252
     - 0.431
     - branches of 500 sinks 0.1 to 0.18 ns after the mean
   * - 19c
     - not read
     - 2.023
     - not read
     - not read
     - branch means 1.960 to 2.304 ns, since each gate drove more branch
       buffers; dropped
   * - 19d
     - 1.18
     - 2.123
     - 2.410
     - 0.412
     - 1% to 99% of pins within 0.226 ns
   * - 19e
     - 1.18
     - 2.155
     - 2.410
     - 0.515
     - no better than 19d, with a later mean
   * - 19f
     - 0.97 to 1.00
     - 2.167
     - 2.414
     - 0.257 (fast 0.133)
     - every planned group and every pin in it within 0.09 ns of plan

Trial 19f's clock stage log::

    cts: 4 columns of 513 um from 23 um, rows at 203 488 747 1007 1291 um
    cts: clock spine at 1276 um with 16 taps
    cts: 13 mute gate copies, 50 local trees
    cts: 215 buffers added below clock buffers with more than eight loads
    cts: balancing core_clk branches to 2.213 ns at the slow corner
    cts: 119 delay cells, branch means 2.156 to 2.357 ns at the slow corner
    cts: slow corner, setup WNS 0.103 ns, TNS 0.00 ns, hold WNS 0.133 ns, TNS 0.00 ns
    cts: fast corner, setup WNS 2.637 ns, TNS 0.00 ns, hold WNS 0.051 ns, TNS 0.00 ns

and ``make clock-check-cts`` on it::

    clock-check: slow corner, adjusted arrivals less the mean, min -0.126, 1% -0.094, 10% -0.060, median +0.001, 90% +0.067, 99% +0.111, max +0.131 ns
    clock-check: slow corner, skew outside offsets 0.257 ns from u_error_stage.pending_samples[33] to output_clock_enable, meets 0.6 ns
    clock-check: fast corner, skew outside offsets 0.133 ns from u_output.entry_1[19] to u_bank_2.macro, meets 0.6 ns
    clock-check: PASS, slow insertion 2.41 ns skew 0.26 ns, fast insertion 1.09 ns skew 0.13 ns

Along the latest tap's path in 19f, the mux output arrives at 0.295 ns, the
spine root at 0.583 ns and the taps at 0.97 to 1.00 ns. The mute gate adds
0.25 ns and its branch buffer 0.17 ns, and the local tree with its gate copy
takes the remaining 0.77 ns to the registers.

Trial 19f's clock stage was routed as run 19 ("Run 19: the regional clock
distribution routed"), where the skew met its limit and insertion delay did
not. The trunk and the spine's first net were routed 1.5 and 1.9 times their
length beside the middle macros, and the mean arrival rose 0.32 ns.

Spine position and depth, judged at global route
------------------------------------------------

Trials 19g to 19k moved the delay cells ahead of the branch buffers, then
varied the spine's distance from the middle macros and its depth. Each ran
the clock stage on four or six threads, then a global route as the routing
stage sets it, and ``make clock-check`` on the global routes' parasitics
(``estimate_parasitics -global_routing``, whose layer resistance is the
platform's, higher than extraction's on Metal2 and Metal3). Run 19's clock
stage, read the same way, gave a mean of 2.376 ns and an insertion delay of
2.652 ns, where its extracted wires later gave 2.485 and 2.842 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine offset
     - Stages
     - Clock stage mean (ns)
     - Global route mean (ns)
     - Global route insertion (ns)
     - Global route skew (ns)
   * - 19g
     - 25 um
     - 6
     - 2.138
     - 2.432
     - 2.682
     - 0.278
   * - 19h
     - 150 um
     - 6
     - 2.151
     - 2.281
     - 2.518
     - 0.287
   * - 19i
     - 250 um
     - 6
     - 2.170
     - 2.261
     - 2.491
     - 0.280
   * - 19j
     - 150 um
     - 4
     - 2.042
     - 2.197
     - 2.469
     - 0.323
   * - 19k
     - 250 um
     - 4
     - 2.063
     - 2.180
     - 2.429
     - 0.295

With four stages the trunk drives the spine's vertical levels directly and
the horizontal level drives the gates, so the root and tap inverters are
gone. Trial 19j missed one planned offset on global routes
(``u_history_1.macro`` +0.151 ns off plan). The committed clock stage is
19k's: the spine 250 um east of the middle macros, four stages. Run 20
routes it.

Not done
--------

A shorter local tree was not tried. Trial 19c's log was read only for its
branch means. The global-route figures of 19g to 19k use the platform's
layer resistance, so they compare the trials with each other and do not
predict the routed block.
