Tralee-ICS ECO 1 plan
=====================

ECO 1 adds the adaptation hold bits ``HOLD_RX0`` to ``HOLD_RX3`` to
``CONTROL`` (bits 4:1). While bit r+1 applies to a block, that block's
updates leave the coefficients of receive antenna r as they are. The
behaviour at the ports is specified in the interface document (Tralee-ICS
interface, section "Adaptation hold (ECO 1)"), and the hardware in the block
specification (Tralee-ICS block specification, section "Adaptation hold
(ECO 1)").

The change is made on the signed-off block as a functional ECO. The frozen
design's RTL, testbench and scripts stay as they are and ``make`` rebuilds
its database. The RTL change (``eco/rtl.patch``) and the testbench and model
change (``eco/bench.patch``) are applied to a copy, which is synthesized
with the frozen synthesis script, and the ECO stage carries the changed
logic into the frozen routed database.

Where the change is made
------------------------

The hold bits follow ``ADAPT`` from the ring node to the sequencer, and are
used where the update of a bank is already switched on and off by
``slot_apply``. Three places were considered for the gate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Outcome
   * - Write and enable pins of the coefficient macros
     - Rejected. The coefficient write-back is a risk path of the block, and
       the macro inputs come straight from registers with no logic in
       front. A gate there adds delay on the macro pins
   * - A per-bank copy of ``slot_apply`` in the sequencer
     - Not needed. Settings apply only at a slot start, so the applied hold
       bits are constant for every slot and can be used directly. A copy
       would add four registers
   * - The lane's issue of an update group, and the bank port's access
       decode
     - Chosen. Both gates feed registers that already decode
       ``slot_apply`` (the lane's first pipeline stage, and the bank port's
       enable and write registers). On the frozen block the worst setup
       slack into them is +5.3 ns for the lanes and +1.44 ns for the bank
       ports (``u_bank_2.write``), and ``slot_apply``'s own paths, which
       the new input joins, keep +3.05 ns (Tralee-ICS design review,
       section "ECO 1 review")

A held group is never issued, so the lane's pipeline stays empty for it.
It writes nothing back, fills no pending-write register and raises no
clamp. The bank port must also be gated, because a direct write-back
window writes whatever the lanes deliver in it, zero for an empty
pipeline.

Registers added
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Register
     - Bits
     - Clock
     - Loaded
   * - ``u_ring.node.hold``
     - 4
     - ``ring_clk``
     - By a write of ``CONTROL``, beside ``ADAPT``. Reset to 0 by
       ``ring_rst_n``
   * - ``u_ring.core_end.request_hold``
     - 4
     - ``ring_clk``
     - With the other request words when a transaction starts. No reset,
       like the other request words, so that a ring reset never changes
       them while the core end captures them
   * - ``settings_hold``
     - 4
     - ``core_clk``
     - By the core end with the other settings. Reset to 0 by
       ``core_rst_n``
   * - ``applied_hold`` (named ``u_bank_port[r].port.hold`` in the
       netlist)
     - 4
     - ``core_clk``
     - By the sequencer with the other settings, at the slot of bin 0.
       Reset to 0 by ``core_rst_n``

The sixteen registers are scan flip-flops (``sg13g2_sdfrbpq_1``), like every
other flip-flop of the block. Each is clocked from the clock leaf of a
register beside it in the same clock group (its sibling), and spliced into
the sibling's scan chain right after the sibling, with the sibling's scan
enable. The order of every frozen register in its chain and both ends of
every chain stay as they were, and each affected chain grows by the number
of registers spliced into it.

The registers whose next state changes are the lanes' first pipeline
stage (the ``update`` bit), the four bank ports' enable and write
registers, and the ring node's flit register bits 4:1, which carry the read
value of ``CONTROL``. The ECO stage finds them itself, by comparing the
structural fan-in of every register of the frozen and the patched
synthesis, and copies the fan-in cones of exactly those registers from the
patched synthesis. On the frozen netlist the comparison finds 23 changed
registers: the 15 above, and 8 whose cones synthesis restructured without a
change of function (``bank_address[29]``, three ``tail_filled`` bits, three
``step_word`` bits and ``channel_state[1]``). Their cones are copied too,
which costs cells but no risk, since sign-off's ``equiv`` proves every
register against the patched synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Patch, derived on the frozen netlist
     - Count
   * - Changed registers, reconnected at D
     - 23
   * - New registers
     - 16
   * - Cone cells copied from the patched synthesis
     - 404
   * - Tie cells for constants
     - 4
   * - Cells of the old cones left without a load and removed
     - 94

Crossing
--------

The hold bits cross from ``ring_clk`` to ``core_clk`` in the request words
of the settings handshake, as ``ADAPT`` does. The ring node loads
``request_hold`` in the cycle that ``request`` rises and holds it until
the handshake is idle again, and the core end captures it only in the first
cycle of the synchronized request. The sign-off configuration lists
``u_ring.core_end.request_hold`` with the other request words as a
qualified crossing. Nothing else crosses.

Touched paths
-------------

Every touched path is a register-to-register path inside one clock. The
endpoints that the ECO changes, and the paths that start at its new
registers, are reported by ``make eco1-paths`` at both corners on the frozen
block and on the ECO's block, from sign-off's extraction of each. The
figures are recorded with the run that made them (see runs/).

Test plan
---------

- The bench, patched, keeps its twelve runs, which is the most that
  sign-off's bench check allows. Each new test runs in one of them after a
  frozen test, from a core and ring reset, with the models and checkers
  cleared: ``hold_antennas`` (each hold bit alone, then all four),
  ``hold_change`` (set and cleared mid-block), ``hold_adapt`` (bits with
  ``ADAPT`` clear), ``hold_core_reset`` and ``hold_ring_reset`` (a reset
  during a hold, and the first access after it), ``hold_register``
  (``CONTROL`` reads bits 4:0), ``hold_counters`` (``COEF_SAT_COUNT`` and
  ``SKIP_COUNT`` in held slots) and ``hold_clear`` (bits written to 0, then
  release 1.1's vectors bit for bit). The frozen test of each run is first
  and unchanged, except that the ``ring`` test expects ``CONTROL`` to read
  back bits 4:0, which ECO 1 defines. Every estimate is checked against the
  reference model. The same runs are made at four and five lanes.
- The Python and SystemVerilog reference models get the bits. With all four
  clear they give release 1.1's results.
- Sign-off's ``equiv`` compares the ECO's netlist with the patched RTL's
  synthesis, and ``rtl`` with the patched RTL.
- Mutants run on the patched RTL with the patched bench.
- Every target of the block specification and every own check is run on
  the ECO's block, at both corners.

Figures that the ECO is held to
-------------------------------

The ECO's sign-off configuration holds its layout to the frozen block: the
ports, pin shapes and order, outline, the placement of every frozen cell
and the clock tree stay as they are. The cells that the patch removes and
the registers that it adds are listed there with their reasons. Its goals
on ``cells_added`` and ``nets_rerouted`` come from the derived patch with
room for the repair, and are given in the configuration.
