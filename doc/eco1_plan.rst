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

The sixteen registers are plain flip-flops of the synthesized netlist.
They join no scan chain, because a chain is stitched at placement and
rewiring one would move the frozen scan order. The stuck-at faults behind
them are therefore not reachable by scan, which is listed as a weakness of
the ECO.

The registers whose next state changes are the lanes' first pipeline
stage (the ``update`` bit), the four bank ports' enable and write
registers, and the ring node's flit register bits 4:1, which carry the read
value of ``CONTROL``. The ECO stage finds them itself, by comparing the
fan-in of every register of the frozen and the patched synthesis, and
copies the fan-in cones of exactly those registers.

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

- The bench, patched, runs every existing test unchanged and new tests for
  each hold bit alone and all four together, a hold set and cleared
  mid-traffic, a hold with ``ADAPT`` clear, a core reset and a ring reset
  during a hold with the first access after each, and an explicit write of
  zero hold bits. Every estimate is checked against the reference model.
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
