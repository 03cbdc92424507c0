Trial 23c: ECO 1 patch on the repaired block
============================================

ECO 1 gives each receive antenna its own adaptation hold (CONTROL bits 4:1).
The trial derived the functional patch from the frozen netlist and the
patched synthesis of ``make eco1-synth`` with ``eco/derive_patch.py``, and
applied it with ``eco/apply_patch.tcl`` to the repaired block before fill
(``eco_close.odb``) of a build whose synthesized netlist is byte-identical to
the frozen one. Its cell area (1.0095 mm2) and setup WNS (+0.055 ns at slow)
are run 23's. The new cells were then legalized with every other cell
locked, as the repair rounds do. Routing, the repair rounds and sign-off were
not run.

::

    eco-patch: 23 changed registers, 16 new, 404 cone cells, 541 nets, wrote build/eco1/patch.json in 18.3 s
    eco-patch: 424 cells added (4 ties), 94 removed, 23 register pins reconnected, 16 new registers, 424 nets created in 1.083 s
    apply-check: 5 passed, 0 failed

The 16 new registers are the hold bits of the ring node, of the core end's
request and settings, and the applied hold, which synthesis names after the
bank port's input (``u_bank_port[0].port.hold``). Every one takes its clock
from a register of the frozen netlist on the same clock net, on the leaf
that drives that sibling. The 23 changed registers fall into four groups.

======================================================================================  =====  ===================================================
Registers                                                                               Count  Cause
======================================================================================  =====  ===================================================
``u_bank_0`` to ``u_bank_3`` enable and write                                           8      the hold bit gates the bank's update access
``u_lane[0]`` to ``u_lane[2]`` ``stage_1[9]``                                           3      the hold bit of the bank gates the lane's update
``ring_out_data[1]`` to ``[4]``                                                         4      CONTROL reads back the hold bits
``bank_address[29]``, ``channel_state[1]``, three ``tail_filled``, three ``step_word``  8      synthesis restructured the cone, with no new source
======================================================================================  =====  ===================================================

The last group's cones are equal in simulation to the frozen ones, and only
their structural support differs. The derivation copies them as well,
because the structural support is what it compares. The CONTROL read-back
bits are also equal over the 1024 random patterns, because the patterns
seldom address CONTROL, so simulation alone would have missed them.

==================================  ===============  ===============
Figure                              Before           After the patch
==================================  ===============  ===============
Standard cell area                  1.0095 mm2       1.0127 mm2
Utilization                         60.7%            60.8%
Setup WNS, slow                     +0.055 ns        +0.066 ns
Hold WNS, slow                      +0.358 ns        -0.029 ns
Hold WNS and TNS, fast              +0.094 ns, 0     -0.074 ns, -0.53 ns
Largest legalization move           none             87.1 um (mean 11.2 um)
==================================  ===============  ===============

Slack was read on the block's own extraction at both corners, with placement
estimates for the new nets. The hold misses are the short paths between the
new registers (``request_hold`` to ``settings_hold`` to the applied hold),
which have no delay cells yet. The repair round that follows the patch must
repair them.

The database's netlist after the patch was compared with the patched
synthesis on every flip-flop's data and reset pins, every macro input and
every output port, by structural support and the same 1024 random patterns.
Nothing differed, and no cell was left without a load. That comparison is a
quick look, and sign-off's equivalence check on the ECO's final netlist is
the proof.

Left open:

- The new registers are plain flip-flops (``sg13g2_dfrbpq_1``), as the
  patched netlist has them, so they are on no scan chain.
- Three clock leaves now drive eight registers, the Liberty limit. They are
  the gate copy ``_156063__copy_1199`` and two leaves of the ring tree. The
  clock stage keeps gate copies to six registers, because eight gave
  clock-pin slews over 150 ps at the typical corner.
