Integration notes
=================

Tralee-ICS is delivered as one flat hard block for the repeater chip. You
place it between the overlap-save FFT and IFFT blocks, feed it from the
repeater clock generator and the configuration ring, and drop the chip's
TopMetal2 grid onto its TopMetal1 supply straps. Figures marked "run 33"
were measured on the final database of flow run 33, the block that the flow
builds now, and change with the layout. Figures marked "run 9"
were measured on run 9, whose floorplan, pins and grid run 33 shares. All
others come from the constraints, the flow scripts and the block
specification (Tralee-ICS block specification).

.. note::

   Run 33's block is signed off (``SIGNOFF PASS``), and every check of the
   project's own passes, the kit's layer density rules and a strict copy of
   its antenna rules included. It carries a diode beside every SRAM macro
   signal pin and near every gate on an input port's net. Release 1.2 (run
   30) is signed off too, but its GDS breaks the kit's antenna rule on a
   few nets at the SRAM macros, which sign-off does not see.

Outline and pins
----------------

The outline is 2091.84 x 1493.10 um with the wide side east-west, fixed at
RTL freeze. The core sits 9.60 um in from the west and east edges and 11.34 um
in from the north and south edges. Pins are placed on three edges, at the
die boundary. The positions below are for orientation R0 (run 9), and the
abstract gives every pin exactly.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span along the edge
   * - transmit spectra
     - ``tx_valid``, ``tx_first``, ``tx_data[95:0]``, ``tx_ready``
     - west
     - Metal3
     - y = 664.0 to 746.3 um
   * - error spectra
     - ``err_valid``, ``err_first``, ``err_data[95:0]``, ``err_ready``
     - west
     - Metal3
     - y = 747.2 to 829.5 um
   * - leakage estimate
     - ``est_valid``, ``est_first``, ``est_data[127:0]``, ``est_ready``
     - east
     - Metal3
     - y = 691.7 to 800.9 um
   * - ring, mute, clocks, resets, test
     - ``ring_*``, ``mute``, ``core_clk``, ``ring_clk``, ``scan_clk``,
       ``core_rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - Metal4
     - x = 1010.4 to 1099.7 um

Signal pins are 0.20 um wide and reach 0.72 um into the block. The block
routes signals on Metal1 to Metal5 only, and its abstract obstructs Metal1 to
Metal5 over the whole block apart from an empty margin along the south edge.
TopMetal1 is obstructed as well, because the block's own metal fill covers it
between the supply straps. Do not route chip signals over the block below
TopMetal2.

Power
-----

The block grid has Metal1 rails along the cell rows, Metal5 horizontal straps
across the Metal4 supply pins of the SRAM macros, and vertical TopMetal1
straps that carry the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
   * - ``VDD``
     - TopMetal1
     - 27 straps, 2.2 um wide, every 75.6 um
   * - ``VSS``
     - TopMetal1
     - 28 straps, 2.2 um wide, every 75.6 um, and two short pieces at
       x = 808.6 um

``VDD`` and ``VSS`` straps alternate every 37.8 um and run the height of the
core (y = 10.7 to 1482.4 um). Your TopMetal2 grid must cross the block with
horizontal straps and drop TopVia2 onto every TopMetal1 strap, so that every
strap is fed from above. The macros' ``VDD!`` and ``VDDARRAY!`` pins are tied
to ``VDD`` and ``VSS!`` to ``VSS`` inside the block.

The block keeps TopMetal2 and TopVia2 clear. Its fill rules draw nothing on
TopMetal2, and the view check fails on any shape on either layer in the GDS.
The TopMetal2 grid and fill over the block are the chip's. Metal1 to
TopMetal1 are filled inside the block, to 36.9% to 45.4% on Metal1 to Metal5
(run 33). Activ is filled at stream-out in the ring between the rows and the
die edge and in the macro halos, to 35.63% over the block (run 33), and the
fill keeps 1.5 um from the die edge, so the kit's Activ fill distances hold
against anything you draw outside the block.

The static IR drop of the block, measured from its supply pins, is 0.12%
(1.44 mV) on ``VDD`` and 0.10% (1.20 mV) on ``VSS`` at a total power of
79.5 mW (sign-off ``ir`` and ``power`` on run 33), against the 2% per rail that the
specification allows the block.
The drop of your grid down to the straps adds to the block's own, so budget
the two together when you share out the chip's IR-drop limit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Period
     - Used in
   * - ``core_clk``
     - repeater clock generator, 60 times the sample rate
     - 8.680 ns
     - ``func``
   * - ``ring_clk``
     - chip configuration ring, any phase against ``core_clk``
     - 50 ns
     - ``func``
   * - ``scan_clk``
     - test controller
     - 40 ns
     - ``shift``, with ``test_mode`` high

``core_clk`` must be the clock that times the FFT and IFFT ports, because
every data port is timed against it. The port budgets below count from the
mean arrival of each clock at the block's registers, not from the clock pin.
For the budgets to hold, your clock tree must reach the block's clock pin
earlier than the FFT and IFFT registers by the block's own insertion delay,
which is given in the table. The first column is from an ideal edge at the
pin. The second includes an sg13g2_buf_4 driving the pin, which is the
driver that the block's constraints assume.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival, ideal pin
     - With sg13g2_buf_4 at the pin
   * - ``core_clk``
     - slow
     - 2.013 ns (run 33)
     - 2.062 ns (run 33)
   * - ``core_clk``
     - fast
     - 0.921 ns (run 33)
     - 0.938 ns (run 33)
   * - ``ring_clk``
     - slow
     - 0.973 ns (run 33)
     - 1.020 ns (run 33)
   * - ``ring_clk``
     - fast
     - 0.404 ns (run 33)
     - 0.422 ns (run 33)
   * - ``scan_clk``
     - slow
     - 2.149 ns (run 33)
     - 2.215 ns (run 33)
   * - ``scan_clk``
     - fast
     - 0.976 ns (run 33)
     - 0.999 ns (run 33)

The timing models carry the earliest and latest register arrival of each
clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` (1.65 and
2.25 ns for ``core_clk`` at the slow corner, run 33, a spread that includes
the macros' planned early offsets of the skew plan), and their port arcs
include the block's clock tree. Balance your tree against the mean arrival
in the table, since that is the point the budgets count from. ``ring_clk`` must
run, and ``ring_rst_n`` must be released, whenever the block is to accept
transmit bins, because the core waits for its settings from the ring after
every core reset.

Port budgets
------------

Each port is driven by the equivalent of sg13g2_buf_4 and loaded with
10 fF (20 fF on ``est_*``). A budget is the largest delay outside the block,
for inputs and outputs alike. The smallest delay outside the block is taken
as 0 ns for hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Budget outside the block
   * - ``func``
     - ``tx_*``, ``mute``
     - ``core_clk``
     - 3.5 ns
   * - ``func``
     - ``err_*``
     - ``core_clk``
     - 3.9 ns
   * - ``func``
     - ``est_*``
     - ``core_clk``
     - 4.3 ns
   * - ``func``
     - ``ring_*``
     - ``ring_clk``
     - 20 ns
   * - ``shift``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``scan_clk``
     - 20 ns

In ``func`` the scan ports carry no data and are not timed. In ``shift`` the
functional ports are held still by the tester and are not timed.
``test_mode`` and ``scan_en`` are static in both modes. The raw resets are
bounded to one period of their own clock inside the block (8.680 ns for
``core_rst_n``, 50 ns for ``ring_rst_n``) and have no removal check, because
each is released through a synchronizer. Crossings between ``core_clk`` and
``ring_clk`` stay inside the block.

Resets
------

Both resets are active low. Assert them at any time. Each is released through
a two-stage synchronizer on its own clock, so that clock must run for the
release to take effect. No port accepts a transfer while the logic behind it
is in reset. The exact behaviour at the ports is in the interface document
(Tralee-ICS interface, sections "Core reset" and "Ring reset").

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - What the block does
     - What you must do
   * - ``core_rst_n``
     - Resets the whole core: block counts, counters, coefficients, history,
       powers and the error buffer. ``tx_ready``, ``err_ready`` and
       ``est_valid`` fall at assertion and estimates in flight are lost.
       After release the block clears its memories and loads the settings
       from the ring, with ``tx_ready`` low until both are done (at most
       1024 cycles while the ring runs). Error bins are accepted and dropped
       until the estimate of bin 63 of block 0 has left.
     - Reset the transform chain (IFFT, subtraction and FFT) at the same
       time, as described below.
   * - ``ring_rst_n``
     - Returns the ring registers to their defaults and drops a flit in
       progress. ``ring_in_ready`` and ``ring_out_valid`` are low during the
       reset. The core keeps running and applies the default settings at its
       next block boundary. Core counters are kept.
     - Write the settings again after a ring reset, and repeat any request
       that the block dropped.

A status read that meets a core reset returns the register's value from
before the reset or its reset value, never a mix of the two.

In test mode both synchronizers are bypassed, so each reset acts straight
from its pin. Hold both resets high while shifting.

Transform chain and core reset
------------------------------

Error block m adapts the coefficients in transmit block m+3, which gives the
IFFT, the subtraction and the FFT about two blocks (3840 cycles at the
channel rate) from the last estimate of a block to the first error bin of the
same block. The exact deadline is in the interface document (Tralee-ICS
interface, section "Normal operation"). Late bins are dropped and counted in
``LATE_COUNT``, and a steadily rising ``SKIP_COUNT`` shows a receive path that
is too slow.

After a core reset the block pairs error block m with transmit block m again
by dropping error bins until the estimate of bin 63 of block 0 has left. This
works only if every error block for estimates sent before the reset has
arrived, or been discarded upstream, by then. You must therefore assert
``core_rst_n`` together with the reset of the transform chain. If the chain
keeps running through a canceller reset and its return time is more than
about one block, the first error blocks after the reset are taken for the
wrong transmit blocks, and the coefficients adapt towards a wrong solution
until the next reset. This is case S2 of the design review (Tralee-ICS design
review, second review).

Mute
----

Drive ``mute`` from the repeater's mute control on ``core_clk``, with the
3.5 ns budget above. Two cycles after ``mute`` is sampled high the block
accepts no more transmit or error bins. The slot in flight completes, its
estimate is offered as usual, and the datapath clocks then stop. The estimate
clock stops once the output buffer is empty, so back-pressure on
``est_ready`` keeps only the output stage running. The register ring stays
usable while muted, and ``STATUS.MUTED`` reads 1 once the datapath clocks
and the estimate clock have stopped. Clearing ``mute`` restarts the clocks, and block counting continues
where it stopped. Cycle-level behaviour is in the interface document
(Tralee-ICS interface, section "Mute").

Register ring
-------------

The block is one node of the chip configuration ring. It passes on every
request whose hop count is not zero, with the count less one, and executes a
request with hop count zero. Address the block by its position in your ring.
The settings that your ring master writes are:

.. list-table::
   :header-rows: 1

   * - Register
     - Setting
   * - ``CONTROL``
     - ``ADAPT``, adaptation on or off, and from ECO 1 on ``HOLD_RX0`` to
       ``HOLD_RX3``, which hold the adaptation of one receive antenna each
   * - ``MU``
     - step size
   * - ``BETA``
     - power smoothing shift
   * - ``DELTA``
     - regularization

The core takes the settings together and applies them at the next bin 0,
then records that block number in ``APPLIED_BLOCK``. Poll ``APPLIED_BLOCK``
to learn from which block a write applies. After a core reset the ring node
sends all settings to the core again by itself. Addresses, reset values and
the flit format are in the interface document (Tralee-ICS interface,
sections "Register ring" and "Settings").

To calibrate or service one receive path while the others keep cancelling,
set its hold bit in the same write of ``CONTROL`` that keeps ``ADAPT`` set,
wait until ``APPLIED_BLOCK`` changes, and clear the bit again when the path
is back. The held antenna's coefficients stay as they were and its estimates
continue with them. A ring reset clears the hold bits. A release of the
block before ECO 1 reads bits 4:1 of ``CONTROL`` as 0 and ignores them, so
a ring master can tell the two apart by writing a hold bit and reading it
back (Tralee-ICS interface, section "Adaptation hold (ECO 1)").

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. Each chain stays
within one clock domain and none is inverted. To shift, hold ``test_mode``
and ``scan_en`` at 1, hold both resets high and clock ``scan_clk``. Both
domains then run on ``scan_clk`` and every clock gate is open.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Domain
     - Length (run 33)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``ring_clk``
     - 136
   * - 1 to 7
     - ``scan_in[1]`` to ``[7]``
     - ``scan_out[1]`` to ``[7]``
     - ``core_clk``
     - 890 (chains 1, 3 and 5) or 891

Chains are stitched by placement, so their lengths can change between runs.
Only scan shift is constrained. Capture with ``test_mode`` high and
``scan_en`` low has no mode of its own.

Hand-off views
--------------

``make final`` builds the final database and its GDS in ``build/tralee_ics/``
from a clean checkout, and ``make views`` then writes the views into
``build/tralee_ics/views/``. Set ``FLOW_BUILD`` to build in another folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back with
   * - ``tralee_ics.gds``
     - layout with the cell and SRAM layouts and fill
     - KLayout: the top cell exists, holds shapes, stays inside the outline
       and has nothing on TopVia2 or TopMetal2
   * - ``tralee_ics.lef``
     - abstract with pins and obstructions
     - OpenROAD ``read_lef``: class, size against the frozen outline, pin
       layers, supply pins on TopMetal1, obstructions on Metal1 to Metal5
   * - ``tralee_ics_func_{slow,typ,fast}.lib``
     - timing model of ``func`` at each corner
     - OpenROAD ``read_liberty``: ports against the abstract, setup, hold and
       output arcs of every data port and the clock insertion delay
   * - ``tralee_ics_shift_{slow,typ,fast}.lib``
     - timing model of ``shift`` at each corner
     - as above, for the scan ports
   * - ``tralee_ics.v``
     - netlist without supply connections, for timing and simulation
     - OpenROAD ``read_verilog`` and ``link_design`` against the kit, ports
       against the abstract
   * - ``tralee_ics_power.v``
     - netlist with ``VDD`` and ``VSS`` on every cell, for LVS
     - as above, and cell by cell against ``tralee_ics.v``
   * - ``tralee_ics_{slow,typ,fast}.spef``
     - extracted parasitics at each corner
     - OpenROAD ``read_spef`` on the linked netlist: every driver with a load
       is annotated
   * - ``tralee_ics_func.sdc``, ``tralee_ics_shift.sdc``
     - each mode's constraints, with port delays referred to a register at
       the mean clock arrival
     - OpenROAD ``read_sdc`` on the linked netlist with its mode's clocks

Each timing model and its SPEF come from an OpenROAD session of their own,
because a session with several corners writes the slow clock-to-output into
the fast model. The slow and fast SPEF are scaled as sign-off scales them
(capacitance times 1.12 at slow and 0.88 at fast). The typical one is not
scaled. The kit's cell Verilog models have no supply ports, so simulate
and time with ``tralee_ics.v``. OpenROAD reports each supply connection of
``tralee_ics_power.v`` as an unknown port, since the kit's Liberty has no
supply pins, and the check allows only those warnings for that file.

The views are read back as the last step of ``make views``, and the target
fails and removes ``tralee_ics.lef`` when a view is missing, empty or fails
to read. ``make views-check-fault`` empties the LEF in a scratch copy of the
views and passes only if the check rejects it. On run 9, ``make views``
took 15 minutes with 4 threads, of which the read-back took about 3.

What was not checked
--------------------

- The block has not been placed in a chip. No chip router, grid tool or chip
  LVS and DRC run has used the abstract, the power netlist or the GDS, so the
  TopMetal1 obstruction around the supply pins and the strap connections are
  untried.
- The timing models were not compared against the flat netlist with its
  SPEF. Their arcs were checked for presence only.
- The fast models combine the cells at -40 C with the SRAM macros at -55 C,
  the fast corner that the kit gives for the macros.
- Scan capture and at-speed test are not constrained, since only the
  ``func`` and ``shift`` modes are defined.
