# Proof of the mutants check's survivor

MUTANT_PROOF_BUILD ?= build/checks/mutant_proof

.PHONY: mutant-proof mutant-proof-fault

mutant-proof mutant-proof-fault: SHELL := /bin/bash
mutant-proof mutant-proof-fault: .SHELLFLAGS := -o pipefail -ec

# Prove that mutant 7 changes no output at three lanes
mutant-proof:
	scripts/mutant_proof.sh $(MUTANT_PROOF_BUILD)

# Show the proof failing on a mutant that differs and on a time limit it cannot meet
mutant-proof-fault:
	@mkdir -p $(MUTANT_PROOF_BUILD)
	@echo "mutant-proof-fault: the receive 1 compare inverted in lane 2 instead of lane 0"
	! MUTANT_PROOF_LANE=2 scripts/mutant_proof.sh $(MUTANT_PROOF_BUILD)/lane_2 | tee $(MUTANT_PROOF_BUILD)/lane_2.log
	grep -q '^mutant-proof: FAIL, output_stage ended FAIL' $(MUTANT_PROOF_BUILD)/lane_2.log
	@echo "mutant-proof-fault: a limit of 5 s on each proof"
	! MUTANT_PROOF_SECONDS=5 scripts/mutant_proof.sh $(MUTANT_PROOF_BUILD)/limit | tee $(MUTANT_PROOF_BUILD)/limit.log
	grep -q '^mutant-proof: FAIL, .* ended TIMEOUT' $(MUTANT_PROOF_BUILD)/limit.log
	@echo "mutant-proof-fault: the proof rejected both bad inputs"
