Placement checks
================

This run is the part of the flow that CI runs: ``make place``, then
``make floorplan-check`` and ``signoff run signoff/tralee_ics.toml --early``
on ``build/tralee_ics/placed.odb``. The RTL was the state of the tree after
its normalization unit and top level were revised, at ``LANES`` = 3.

Results
-------

Synthesis gave 42,444 cells without buffers and ties (80,861 in all), with
5,879 flops and 77 synthesized clock gates. The floorplan stage sized the
block from that netlist::

    floorplan: cells 734456 um2, macros 841086 um2, core 2046.24 x 1451.52 um, die 2065.44 x 1474.20 um (1.401:1), utilization 53.0%
    placed: cell area 0.8933 mm2, macro area 0.8411 mm2, core 2.9702 mm2, utilization 58.4%
    placed: slow corner, setup WNS -1.342 ns, TNS -101.85 ns, hold WNS -0.708 ns, TNS -191.93 ns

Of the 31 worst core_clk endpoints, 21 are lane products and 9 are gains
of the normalization unit (``gain_out_i``, ``gain_out_q``). Hold is not
repaired before the clock tree, so its figure is only a starting point.

The floorplan check passed all 53 of its checks, among them::

    check_floorplan: PASS utilization: 53.0% of the core at the floorplan (53 +/- 1)
    check_floorplan: PASS stitched: 5879 of 5879 scan flops on a chain
    check_floorplan: PASS balance: core chains of 821 822 821 822 821 822 822 flops

The early sign-off run passed lock, sdc, constrained and exceptions in both
modes and ended in ``SIGNOFF PARTIAL``, as an early run does. It notes that
``core_rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone.

Bad input
---------

``make floorplan-check-fault`` writes ``build/tralee_ics/spoiled.odb``, a copy
of the placed block with bank 0 turned to R0 and ``est_valid`` moved to the
west edge, and runs the check on it. The check failed 6 of its 53 checks,
as it must::

    check_floorplan: FAIL orientation u_bank_0.macro: R0, pins facing south (wanted MX)
    check_floorplan: FAIL pins: 1 signal pins off their edge or layer {est_valid on west Metal3}
    check_floorplan: 6 of 53 checks failed

Next RTL revision
-----------------

The run was repeated on the next revision of the RTL, with 44,261 cells
without buffers and ties and 6,348 flops. Placement then met setup at the
slow corner with ideal clocks::

    floorplan: cells 775665 um2, macros 841086 um2, core 2072.64 x 1470.42 um, die 2091.84 x 1493.10 um (1.401:1), utilization 53.0%
    placed: slow corner, setup WNS 0.243 ns, TNS 0.00 ns, hold WNS -0.701 ns, TNS -215.79 ns

The floorplan check again passed all 53 checks, and the early sign-off run
passed the same four checks. Synthesis, placement and the floorplan check
took 5.6 minutes together on 8 threads.

Not run
-------

The clock tree, routing, final and view stages were not run on either netlist.
