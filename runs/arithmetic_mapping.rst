Arithmetic mapping in synthesis
===============================

The first full-size synthesis of the RTL at ``LANES`` = 4 was placed with
``make place``. Placement timing is read with ideal clocks and placement
parasitics at the slow corner, so it shows the logic depth and not yet the
clock tree.

First run
---------

The worst paths all end at the product registers of the lanes::

    Startpoint: u_lane[3].unit.gain_select[0]$_DFF_PN0_
    Endpoint: u_lane[3].unit.product_ii[27]$_DFF_P_
         3    0.093    0.489    0.656    0.656 v u_lane[3].unit.gain_select[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8    0.135    0.118    0.201    1.930 ^ place41421/X (sg13g2_buf_8)
         2    0.018    0.135    0.290    8.046 ^ _122382_/X (sg13g2_a21o_1)
         2    0.017    0.250    0.291   10.763 ^ _123578_/Y (sg13g2_a21oi_1)
                                        -3.732   slack (VIOLATED)

About 2 ns go to the fan-out of the operand select and the operand
multiplexer, and the rest to the 16 by 12 multiply. Its final adder was a
ripple carry, a chain of ``sg13g2_a21o_1`` cells worth about 4 ns.

Fix
---

Two changes to ``flow/synth.tcl`` followed, each placed on its own:

* ``synth -booth`` maps the multipliers to Booth-encoded partial products.
  The cell count fell by 15% and the product path by about 0.5 ns.
* ``-extra-map +/choices/kogge-stone.v`` turns the carry chains of every adder
  into Kogge-Stone trees. This took 1.5 ns off the product path for 4% more
  cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells without buffers and ties
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Cell area (mm2)
     - Utilization after placement
   * - ABC area script only
     - 48,628
     - -3.732
     - -494.29
     - 0.9957
     - 59.7%
   * - with Booth multipliers
     - 41,263
     - -3.219
     - -418.48
     - 0.8985
     - 58.9%
   * - with Booth multipliers and Kogge-Stone adders
     - 45,260
     - -1.746
     - -231.58
     - 0.9355
     - 58.3%

What remains
------------

The lane product paths still miss by about 1.7 ns, and the worst ones start
at ``gain_select``: the operand multiplexer sits in the same cycle as the
multiply. Registering the selected operands ahead of the multiplier is an RTL
change. Repair after the clock tree was not run, so how much of the miss
sizing recovers is not known.
