# Tralee-ICS build

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG := signoff/tralee_ics.toml

include flow/flow.mk
include scripts/checks.mk
include scripts/clock_routes.mk
include tests/mutant_proof.mk

.PHONY: ci check model-test activ-fill-test schedule-check bench variants mutants coverage early floorplan-check signoff signoff-scripts

# Run what CI runs
ci: model-test activ-fill-test antenna-check-fault schedule-check reset-x bench variants coverage mutants mutant-proof mutant-proof-fault flow-ci early floorplan-check floorplan-check-fault utilization-check scan-shift-placed

# Check the reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Check the flow's Activ fill script on small layouts, three of them bad inputs it must reject
activ-fill-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider scripts/tests

# Check the slot schedules
schedule-check:
	$(PYTHON) scripts/schedule.py --check

# Run the bench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Run the bench at four and five lanes
variants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D design_file=designs/tralee_ics_lanes4.json --only design,bench --out build/signoff/lanes4
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D design_file=designs/tralee_ics_lanes5.json --only design,bench --out build/signoff/lanes5

# Run the mutants
mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

# Measure coverage
coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

# Judge constraints on the placed block
early: build/tralee_ics/placed.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/tralee_ics/placed.odb --out build/signoff/early

# Run the whole sign-off and the project's own checks
# The own checks run even when sign-off fails. clock-check and mute-power-check read the parasitics that sign-off
# extracts and run after it; the others read only the layout and run beside it, with their output gathered in
# build/checks/beside.log and shown at the end.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_RECORD ?=
SIGNOFF_BESIDE := checks-place scan-shift hold-buffer-check density-check antenna-check views-check-fault
signoff: final views
	status=0; \
	mkdir -p build/checks; \
	$(MAKE) -j1 -k $(SIGNOFF_BESIDE) > build/checks/beside.log 2>&1 & beside=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) --out build/signoff/tralee_ics $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -j1 -k clock-check mute-power-check || status=1; \
	wait $$beside || status=1; \
	cat build/checks/beside.log; \
	exit $$status

signoff-scripts: checks-place checks-final
