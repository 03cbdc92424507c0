Runs 11 to 13: clock tree from the centre
=========================================

Runs 11 to 13 start from the RTL with the error stage's deadline judgements
registered a cycle ahead, and from the frozen outline. Run 9's routed report
had named the clock-gate enable of the error stage's pending registers as the
worst setup path (-1.818 ns before repair, -1.045 ns after it), and its
routed tree reached 3.11 ns at the latest pin. The runs rebuild the clock
tree from a latency budget (see the skew plan) and correct the wire estimate
that let slew and capacitance misses through to sign-off.

Run 9's routed tree
-------------------

Read on run 9's routed block with sign-off's slow parasitics, the mean pin
carried 0.38 ns of delay cells and 0.48 ns of buffers that the tree builder
put on the mux output, which drove ten loads. Every synthesized gate sat above
a subtree of its own and was clocked 0.9 to 1.3 ns before its registers. The
gates whose enables had less than 1 ns of setup slack at the slow corner were
these::

    _151211_  mute 4  104 sinks  -1.818 ns  from u_error_stage.bin[3]
    _151202_  mute 4   16 sinks  -1.381 ns  from u_error_stage.bin[3]
    _151243_  mute 5   16 sinks  -0.521 ns  from tx_first
    _151242_  mute 5   16 sinks  -0.405 ns  from tx_first
    _151245_  mute 5   51 sinks  -0.355 ns  from tx_valid
    _151203_  mute 4   16 sinks  -0.296 ns  from err_first
    _151244_  mute 5   32 sinks  -0.224 ns  from tx_first
    _151240_  mute 5   16 sinks  -0.045 ns  from tx_first
    _151210_  mute 4   16 sinks  +0.410 ns  from err_first

Four of them are launched by ports, whose data arrive 3.5 ns after the mean
clock arrival, so the class needs the gates clocked as late as their
registers, not only a shorter enable. The clock stage therefore copies every
synthesized gate down to the leaves (at most eight registers a copy).

Wire estimate
-------------

The slew and capacitance misses of run 9 (89 and 36 after repair) were
traced to the estimates, not to the limits, which are the same in the flow
and in sign-off (2.507 ns and 0.3 pF from Liberty, 64 fF on SRAM outputs).
The missed nets were routed 1.6 to 4 times their bounding box, mostly on
Metal5, and the platform gives Metal5 half the capacitance that extraction
finds (0.0857 against 0.174 fF/um, fitted over 14,580 routed nets longer
than 50 um). On run 9's routed database the placement estimate saw no slew
miss where the extracted wires had 106 pins, and the repair stage, which
repaired on the extracted wires, could not estimate its own buffers
(EST-0027) and kept 67 of its 103 misses.

Every stage now uses the fitted Metal5 capacitance. Routing repairs slew and
capacitance on global routes with 25% margins, also after hold repair (a hold
buffer had broken an SRAM input's 0.595 ns limit). The repair stage repairs
them on a global route of the routed block before it reads the extracted
wires for setup and hold. Timing repair inside the same incremental global
route stopped with GRT-0228, so the resizer returns to placement estimates
for its own changes after the slew repair.

Clock structure trials
----------------------

Each trial was judged at the clock stage, with placement parasitics. The
figures are the stage's own mean insertion at the slow corner, and the mean
and latest arrival over all 6,231 ``core_clk`` pins with the 5% late derate
(read by a script that walks every clock path).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Structure
     - Stage mean (ns)
     - Derated mean / latest (ns)
   * - run 11
     - run 11, old Metal5 value
     - gate copies, mute gates at the centre, branch buffers
     - 2.266
     - 2.381 / 2.762
   * - run 11, second trial
     - run 11
     - each mute gate at the centre of its own sinks, reached by a spoke
       buffer from the centre
     - 2.259
     - 2.374 / 2.853
   * - run 12
     - run 12, fitted Metal5 value
     - as run 11's second trial
     - 2.387
     - 2.508 / 2.919
   * - run 12, second trial
     - run 12
     - as run 11
     - 2.342
     - 2.462 / 2.804
   * - run 13
     - run 12
     - as run 11, gate and branch buffer held FIRM while the tree is built
     - 1.836
     - 1.930 / 2.402

The trials showed that the tree builder moves the driver of every net that
it builds to the centre of the net's sinks. In runs 11 and 12 the branch
buffer of each mute gate therefore stood up to 700 um from its gate, and the
weak gate drove that wire in 0.7 to 0.9 ns. Held FIRM beside its gate, the
branch buffer takes the long wire, and the mute gate's delay falls to
0.27 ns. Run 13's stage reported::

    cts: 82 synthesized clock gates, 462 copies added
    cts: mute gates at 1114.0 758.8 um, the centre of the core_clk sinks
    cts: 2 delay cells, branch means 1.768 to 1.900 ns at the slow corner
    cts: mean core_clk insertion 1.836 ns at the slow corner
    cts: slow corner, setup WNS 0.167 ns, TNS 0.00 ns, hold WNS 0.077 ns, TNS 0.00 ns

Two earlier trials are not in the table. Copies alone, with the old tree
structure on run 10's placement, gave a stage mean of 2.435 ns, and moving
the mux to the centre of the sinks gave 2.599 ns, because the mux then took a
0.25 ns port wire and its slow input edge.

Run 13's routing
----------------

Global routing of run 13 read -4.149 ns of setup before repair, on data nets
that the global routes showed with slews of 1.7 to 3.5 ns (for example
``slot_active`` to ``error_address[2]``), which routing's repair then took.
Detailed routing converged after six iterations with no violation.

With the routed wires extracted by the flow, before the repair stage, the
mean ``core_clk`` arrival at the slow corner (with the late derate) was
2.081 ns, against 1.930 ns at the clock stage, and no synthesized gate's
enable missed setup. Eight gates, with their copies 43 gate cells, had less
than 1 ns of enable slack, all launched by ports or by the slot counter::

    _156057_  +0.042 ns  from tx_valid
    _156063_  +0.087 ns  from tx_valid (7 cells)
    _156030_  +0.145 ns  from err_first (12 cells)
    _156058_  +0.515 ns  from tx_valid (8 cells)
    _156039_  +0.772 ns  from slot_cycle[2] (7 cells)
    _156062_  +0.751 ns  from tx_valid (3 cells)
    _156060_  +0.787 ns  from tx_valid (2 cells)
    _156022_  +0.917 ns  from err_first (2 cells)

The latest pin arrived at 3.949 ns (``slot_parity``), behind a gate copy
whose group of eight put this register 250 um from the other seven. The
grouping halved a set across its longer side but kept the first half a
multiple of eight, so a set of nine to sixteen registers could leave one
outlier in a full group. The same fault, on a copy whose eighth register lay
180 um away, gave the worst hold path (-0.681 ns in shift mode at the slow
corner, ``u_normalization.power_hold[37]`` to ``power_hold[17]``).

Repair and sign-off
-------------------

The repair stage found 7 slew and 9 capacitance misses on the global routes
and inserted 24 buffers, then took setup from -0.511 ns to +0.145 ns and
inserted 116 hold buffers on the extracted wires. After rerouting, with the
flow's extraction::

    eco: slow corner, setup WNS -0.094 ns, TNS -0.18 ns, hold WNS -0.306 ns, TNS -0.92 ns
    eco: fast corner, setup WNS 2.998 ns, TNS 0.00 ns, hold WNS -0.049 ns, TNS -0.20 ns

The whole sign-off run on run 13's final database is summarized in the
README and recorded in ``runs/signoff.csv``. Slack, electrical and clocks
stay open:

- Setup misses by 0.094 ns on three endpoints, write-data registers that
  placement now pulls to the pin edges of the banks and the power macro.
  Removal misses by 0.126 ns at slow on ``slot_block[13:15]``, which hang on
  the outlying gate copy, and hold by 0.059 ns at fast from the ``err_first``
  port.
- No pin misses the slew limit (run 9: 89). The two capacitance misses are
  the outlying gate copies. The fanout items pass (worst 8 loads on
  ``_156040_/GCLK``): sign-off sets antenna diodes aside, and an earlier
  reading of this run that counted them (18 on ``wire24960``) as fanout
  misses was wrong. ``scan_clk`` meets both clock muxes with no buffer
  between (``port_buffers``).
- 3,659 of 6,351 clock pins exceed 150 ps of slew at the typical corner,
  because a gate copy drives up to eight registers itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, after repair
     - Run 13, after repair
   * - Setup WNS, sign-off, slow
     - -1.045 ns
     - -0.094 ns
   * - Slew misses
     - 89
     - 0
   * - Capacitance misses
     - 36
     - 2
   * - Mean flip-flop clock arrival, slow
     - 2.55 ns
     - 1.979 ns
   * - Latest clock arrival, slow
     - 3.11 ns
     - 3.971 ns
   * - Clock pins over 150 ps at typ
     - 2
     - 3,659

Clock stage after run 13
------------------------

Three trials from run 13's placement, judged at the clock stage with
placement parasitics, took the grouping apart. Clock-pin slew was read at
the typical corner by the same rule as sign-off's (150 ps), and the same
script gave 3,912 pins over it on run 13's own clock stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grouping
     - Derated mean / latest (ns)
     - Clock pins over 150 ps at typ
     - Cell area (mm2)
   * - run 13
     - halves, first a multiple of eight
     - 1.930 / 2.402
     - 3,912
     - 0.9397
   * - median cut
     - median halves, up to eight within 100 um
     - 1.897 / 2.336
     - 1,090
     - 0.9620
   * - leaf buffers
     - as the median cut, and a buffer after every copy and free group
     - stage mean 2.571 ns
     - 7
     - 0.9835
   * - run 14
     - median halves, up to six within 60 um
     - 1.895 / 2.235
     - 2
     - 0.9894

Leaf buffers fixed the slew but added 0.7 ns of insertion, because the tree
builder does not cluster buffer inputs as it clusters register clock pins
and 257 of its buffers came out with more than eight loads. Smaller groups
fix the slew without a new stage, for 1,438 gate copies and 5% more cell
area. The committed clock stage is the last trial (run 14), which has been
built only to the clock tree::

    cts: 82 synthesized clock gates, 1438 copies added
    cts: mean core_clk insertion 1.803 ns at the slow corner
    cts: slow corner, setup WNS 0.128 ns, TNS 0.00 ns, hold WNS 0.062 ns, TNS 0.00 ns

Run 14
------

Run 14 routed this clock stage; see its own record.
