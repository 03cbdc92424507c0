Mutant 7: proof of equivalence at three lanes
=============================================

Run 18's mutants check passed with one survivor of 30 in its set ``all``::

    note: survivor 7 (all): rtl/output_stage.sv:82: 'estimate_receive[2 * lane +: 2] == 2'(receive)' inverted, in the logic of u_output.filling

The check inverts one cell of the elaborated RTL. The loop in the output
stage unrolls that compare once for each lane and receive antenna, and the
cell drawn is lane 0's compare against receive 1. Its inputs in the check's
``rtl.json`` are ``u_lane[0].unit.done_bank`` and the constant 1, and the
mutated netlist XORs only that one compare with the mutant's select.

Cause
-----

At three lanes the schedule gives lane 0 one partition 0 group per slot,
for bank 0 in window 0, and gives lane 1 its bank 1 group in the same window.
Both lanes take their commands from the one sequencer through pipelines of
equal length, with one reset and mute gates that share one enable. Lane 0's
sum for receive 0 and lane 1's sum for receive 1 therefore reach the output
stage in the same cycle, and lane 0 never delivers at any other time. The
mutated compare is true for lane 0's receive 0, so it sets ``filling[1]`` and
puts lane 0's sum into field 1. Lane 1 comes later in the loop and, in that
same cycle, sets the same flag and overwrites the field with its own sum.
Flags, fields and outputs equal the original's in every cycle, so no stimulus
can expose the mutant, at the ports or inside the block. Sign-off's own proofs
of the whole block, with the datapath in, stopped at their CPU limits of 20 s
and 14 s without a result, which left the mutant a survivor.

Proof
-----

``make mutant-proof`` (rule in ``tests/mutant_proof.mk``) derives the mutant
from ``rtl/output_stage.sv`` and runs two SymbiYosys proofs and a cover. Each
starts from all registers at zero, as the mutants check does, and treats
every clock as a free input (``multiclock on``).

.. list-table::
   :header-rows: 1

   * - Step
     - Design
     - Claim
     - Engine
     - Time
   * - ``lane_pair``
     - the whole block at ``LANES`` = 3, with the SRAM macros cut out
     - whenever ``estimate_valid[0]`` is high, ``estimate_valid[1]`` is high
       and lane 1 carries receive 1
     - ``abc pdr``
     - 6 s
   * - ``output_stage``
     - the original and the mutated output stage on shared inputs
     - every output is equal in every step, wherever the lanes pair up as
       above
     - ``abc pdr``
     - 35 s
   * - ``output_stage_cover``
     - as above
     - lane 0 delivers receive 0 and an estimate leaves
     - ``smtbmc yices``
     - 2 s

The first step has no assumption. Free clocks, resets, test inputs and
SRAM read data let the model do more than the block can, so its pass holds
for the block. The second step assumes the pairing in every step, which is
exactly the claim of the first. The cover shows that this assumption still
lets lane 0 deliver receive 0, the case in which the mutated compare is
true, and lets the estimate leave the stage. Because the mutated stage gives
the original's outputs on every input that the block can present, the block
with the mutant behaves as the block without it. The pairing check refuses
to elaborate at four or five lanes, which were not proved.

The whole proof took 43 s on one thread::

    mutant-proof: lane_pair PASS in 6 s
    mutant-proof: output_stage PASS in 35 s
    mutant-proof: output_stage_cover PASS in 2 s
    mutant-proof: PASS, mutant 7 changes no output of the block at three lanes

Bad input
---------

``make mutant-proof-fault`` runs the proof twice on bad inputs, and passes
only when both fail. With ``MUTANT_PROOF_LANE=2`` the same compare is inverted
in lane 2, which delivers receive 2 in window 1 while lane 1 delivers
receive 3, so nothing covers it. The output stage proof finds a
counterexample in which ``est_valid`` rises early::

    mutant-proof:   engine_0 (abc pdr) returned FAIL
    mutant-proof: FAIL, output_stage ended FAIL after 3 s, see .../lane_2/output_stage.log

With ``MUTANT_PROOF_SECONDS=5`` the output stage proof cannot finish, and an
undecided proof fails as well::

    mutant-proof: FAIL, output_stage ended TIMEOUT after 6 s, see .../limit/output_stage.log

The block step was also run once by hand on a wrong claim, with lane 2 in
place of lane 1 in a scratch copy of ``lane_pair.sv``. PDR found the
counterexample 1050 steps deep, past the 512-cycle memory initialization and
a first transmit bin, which also shows that lane 0 does deliver in the
model::

    Output 0 of miter "model/design_aiger" was asserted in frame 1049.  Time =   308.14 sec

SymbiYosys then replays such a trace with its SMT solver to write a VCD,
and that replay had not ended when the run reached its 15-minute limit. The
run is not part of ``mutant-proof-fault``, because of that length.

Not run
-------

The mutants check was not run again. It cannot read this proof, so it still
lists mutant 7 as a survivor, and its verdict stays a pass with 29 of 30.
