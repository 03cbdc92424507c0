# ECO 1: adaptation hold per receive antenna
# The frozen design's RTL, bench and scripts stay as they are. The patches are applied to a copy, which is
# synthesized with the frozen script, and the change is carried into the frozen block's routed database.

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_CONFIG := signoff/tralee_ics_eco1.toml
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_SOURCES := design.json $(shell git ls-files rtl tb tests model designs 2>/dev/null)
ECO1_ENV := BUILD_DIR=$(ECO1_BUILD)
ECO1_ROUTE_ENV := $(ECO1_ENV) FLOW_THREADS=8
ECO1_CHECKS := build/checks_eco1
ECO1_SPEF_DIR := build/signoff/tralee_ics_eco1/parasitics
ECO1_VIEWS := $(ECO1_BUILD)/views

.PHONY: eco1-src eco1-synth eco1-patch eco1 eco1-build eco1-views eco1-bench eco1-variants eco1-paths eco1-signoff eco1-signoff-run eco1-checks eco1-apply-check eco-patch-test eco1-except

eco1-src: $(ECO1_BUILD)/design.json
eco1-patch: $(ECO1_BUILD)/patch.json
eco1: $(ECO1_BUILD)/final.gds
eco1-build: eco1 eco1-views
eco1-views: $(ECO1_BUILD)/views/tralee_ics.lef

# Stage inputs, digested as the frozen flow does
ECO1_INPUTS_patch := eco/derive_patch.py $(FLOW_BUILD)/synth.v $(ECO1_BUILD)/synth.v
ECO1_INPUTS_eco1_routed := $(FLOW_COMMON) eco/eco1.tcl eco/apply_patch.tcl $(ECO1_BUILD)/patch.json $(FLOW_BUILD)/eco_close.odb
ECO1_INPUTS_eco1_close := $(FLOW_COMMON) eco/eco1.tcl flow/final.tcl flow/fill.json $(ECO1_CONFIG) $(ECO1_BUILD)/eco1_routed.odb
ECO1_INPUTS_eco1_fix := $(FLOW_COMMON) eco/eco1.tcl flow/final.tcl flow/fill.json $(ECO1_CONFIG) $(ECO1_BUILD)/eco1_close.odb
ECO1_INPUTS_final := $(FLOW_COMMON) flow/final.tcl flow/fill.json flow/picture.tcl scripts/activ_fill.py $(ECO1_BUILD)/eco1_fix.odb
ECO1_INPUTS_views := flow/setup.tcl flow/open.tcl flow/views.tcl scripts/check_views.tcl scripts/check_views.py \
    constraints/tralee_ics_func.sdc constraints/tralee_ics_shift.sdc $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds

$(ECO1_BUILD)/%.digest: FORCE
	@mkdir -p $(ECO1_LOGS)
	@sha256sum $(ECO1_INPUTS_$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: $* inputs changed"; fi

$(ECO1_BUILD)/patch.digest: $(FLOW_BUILD)/synth.v eco1-synth
$(ECO1_BUILD)/eco1_routed.digest: $(ECO1_BUILD)/patch.json $(FLOW_BUILD)/eco_close.odb
$(ECO1_BUILD)/eco1_close.digest: $(ECO1_BUILD)/eco1_routed.odb
$(ECO1_BUILD)/eco1_fix.digest: $(ECO1_BUILD)/eco1_close.odb
$(ECO1_BUILD)/final.digest: $(ECO1_BUILD)/eco1_fix.odb
$(ECO1_BUILD)/views.digest: $(ECO1_BUILD)/final.gds

$(ECO1_BUILD)/%.odb $(ECO1_BUILD)/%.json $(ECO1_BUILD)/final.gds $(ECO1_VIEWS)/tralee_ics.lef: SHELL := /bin/bash
$(ECO1_BUILD)/%.odb $(ECO1_BUILD)/%.json $(ECO1_BUILD)/final.gds $(ECO1_VIEWS)/tralee_ics.lef: .SHELLFLAGS := -o pipefail -ec

# Copy the frozen sources and apply the patches
$(ECO1_BUILD)/design.json: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@
	for lanes in 4 5; do \
	    $(PYTHON) eco/design.py $(ECO1_SRC)/designs/tralee_ics_lanes$$lanes.json $(ECO1_SRC) $(ECO1_BUILD)/design_lanes$$lanes.json || exit 1; \
	done

# Synthesize the patched copy with the frozen settings
# The frozen flow's own rule builds it, so that the ECO's netlist comes from the same script and digest. The
# sub-make reads the flow alone, whose stage rules would otherwise meet the ECO's for the same folder.
eco1-synth: $(ECO1_BUILD)/design.json
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(ECO1_BUILD) FLOW_DESIGN_JSON=$(ECO1_BUILD)/design.json \
	    $(ECO1_BUILD)/synth.v

# Derive the functional patch from the fan-in cones of the changed registers
$(ECO1_BUILD)/patch.json: $(ECO1_BUILD)/patch.digest
	$(PYTHON) eco/derive_patch.py $(FLOW_BUILD)/synth.v $(ECO1_BUILD)/synth.v $@ 2>&1 | tee $(ECO1_LOGS)/patch.log

# Apply it to the frozen block's repaired database, place, repair and route the changed nets
$(ECO1_BUILD)/eco1_routed.odb: $(ECO1_BUILD)/eco1_routed.digest
	$(ECO1_ROUTE_ENV) ECO1_FROM=$(FLOW_BUILD)/eco_close.odb ECO1_TO=eco1_routed ECO1_PATCH=$(ECO1_BUILD)/patch.json \
	    ECO1_FROZEN=$(ECO1_BUILD)/frozen.txt ECO1_SPEF_SLOW=$(FLOW_BUILD)/eco_close_slow.spef \
	    ECO1_SPEF_FAST=$(FLOW_BUILD)/eco_close_fast.spef $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_routed.log

# Repair again on sign-off's extraction of a filled copy, as the frozen flow's fifth round does
$(ECO1_BUILD)/eco1_close.odb: $(ECO1_BUILD)/eco1_close.digest
	rm -rf $(ECO1_BUILD)/eco1_filled build/signoff/eco1_filled
	mkdir -p $(ECO1_BUILD)/eco1_filled
	$(ECO1_ENV) FINAL_FROM=eco1_routed FINAL_TO=eco1_filled/final $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_filled.log
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO1_BUILD)/eco1_filled --only parasitics --out build/signoff/eco1_filled \
	    2>&1 | tee $(ECO1_LOGS)/eco1_filled_extract.log
	$(ECO1_ROUTE_ENV) ECO1_FROM=$(ECO1_BUILD)/eco1_routed.odb ECO1_TO=eco1_close ECO1_FROZEN=$(ECO1_BUILD)/frozen.txt \
	    ECO1_HOLD_MARGIN=0.15 ECO1_SPEF_SLOW=$$(ls build/signoff/eco1_filled/parasitics/slow*.spef) \
	    ECO1_SPEF_FAST=$$(ls build/signoff/eco1_filled/parasitics/fast*.spef) $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_close.log

# Fix the last setup misses on sign-off's extraction of the second round, filled, with a setup margin of 0.03 ns
# Run 24's ECO missed setup by 0.004 ns after its second round, on a frozen path that the first round's fanout
# repair had put behind a new buffer. The round gives such a net its frozen loads back (ECO1_ISOLATE=1).
$(ECO1_BUILD)/eco1_fix.odb: $(ECO1_BUILD)/eco1_fix.digest
	rm -rf $(ECO1_BUILD)/eco1_filled_close build/signoff/eco1_filled_close
	mkdir -p $(ECO1_BUILD)/eco1_filled_close
	$(ECO1_ENV) FINAL_FROM=eco1_close FINAL_TO=eco1_filled_close/final $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_filled_close.log
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO1_BUILD)/eco1_filled_close --only parasitics \
	    --out build/signoff/eco1_filled_close 2>&1 | tee $(ECO1_LOGS)/eco1_filled_close_extract.log
	$(ECO1_ROUTE_ENV) ECO1_FROM=$(ECO1_BUILD)/eco1_close.odb ECO1_TO=eco1_fix ECO1_FROZEN=$(ECO1_BUILD)/frozen.txt \
	    ECO1_ISOLATE=1 ECO1_HOLD_MARGIN=0.15 ECO1_SETUP_MARGIN=0.03 ECO1_SPEF_SLOW=$$(ls build/signoff/eco1_filled_close/parasitics/slow*.spef) \
	    ECO1_SPEF_FAST=$$(ls build/signoff/eco1_filled_close/parasitics/fast*.spef) $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_fix.log

# Fill, picture, stream out and fill Activ, with the frozen scripts
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.digest
	$(ECO1_ENV) FINAL_FROM=eco1_fix FINAL_TO=final $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO1_LOGS)/final.log
	$(ECO1_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(ECO1_LOGS)/picture_final.log

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	    --output $(ECO1_BUILD)/klayout.lyt --reference-dir $(ECO1_BUILD) --map-files $(FLOW_PLATFORM)/sg13g2.map \
	    --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=tralee_ics -rd in_def=$(ECO1_BUILD)/final.def \
	    -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_MACRO_GDS)" -rd seal_file="" \
	    -rd out_file=$(ECO1_BUILD)/final_streamed.gds -rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_LOGS)/gds.log
	python3 scripts/activ_fill.py $(ECO1_BUILD)/final_streamed.gds $@ 2>&1 | tee $(ECO1_LOGS)/activ_fill.log

# Hand-off views of the ECO's block, one session a corner and mode, read back as the frozen flow does

$(ECO1_VIEWS)/tralee_ics.lef: $(ECO1_BUILD)/views.digest
	rm -rf $(ECO1_VIEWS)
	for corner in slow typ fast; do \
	    for mode in func shift; do \
	        $(ECO1_ENV) VIEW=model VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 \
	            | tee $(ECO1_LOGS)/views_$${mode}_$$corner.log | $(FLOW_SHOW); \
	    done; \
	done
	for mode in func shift; do \
	    $(ECO1_ENV) VIEW=constraints VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO1_LOGS)/views_$$mode.log | $(FLOW_SHOW); \
	done
	cp $(ECO1_BUILD)/final.gds $(ECO1_VIEWS)/tralee_ics.gds
	$(call FLOW_VIEWS_CHECK,$(ECO1_VIEWS),$(ECO1_LOGS)/views_check.log) || { rm -f $@; exit 1; }

# The ECO configuration's design and bench checks on the patched RTL, as CI runs them
eco1-bench: $(ECO1_BUILD)/design.json
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco1_bench

# The same checks at four and five lanes, whose lanes pick their hold bit by another branch
eco1-variants: $(ECO1_BUILD)/design.json
	for lanes in 4 5; do \
	    $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) -D design_file=$(ECO1_BUILD)/design_lanes$$lanes.json --only design,bench \
	        --out build/signoff/eco1_lanes$$lanes || exit 1; \
	done

# Slack into and out of every touched register, on the frozen block and on the ECO's, from sign-off's extraction
eco1-paths: $(ECO1_BUILD)/patch.json
	@mkdir -p $(ECO1_BUILD)/paths
	$(PYTHON) -c 'import json, sys; patch = json.load(open(sys.argv[1])); print("\n".join(record["name"] for record in patch["registers"]))' \
	    $(ECO1_BUILD)/patch.json > $(ECO1_BUILD)/paths/registers.txt
	for corner in slow fast; do \
	    $(ECO1_ENV) PATHS_DB=$(FLOW_BUILD)/final.odb PATHS_SPEF_DIR=build/signoff/tralee_ics/parasitics PATHS_CORNER=$$corner \
	        PATHS_REGISTERS=$(ECO1_BUILD)/paths/registers.txt PATHS_OUT=$(ECO1_BUILD)/paths/frozen_$$corner.tsv \
	        $(OPENROAD) eco/touched_paths.tcl 2>&1 | grep '^touched-paths' || exit 1; \
	    $(ECO1_ENV) PATHS_DB=$(ECO1_BUILD)/final.odb PATHS_SPEF_DIR=$(ECO1_SPEF_DIR) PATHS_CORNER=$$corner \
	        PATHS_REGISTERS=$(ECO1_BUILD)/paths/registers.txt PATHS_OUT=$(ECO1_BUILD)/paths/eco1_$$corner.tsv \
	        $(OPENROAD) eco/touched_paths.tcl 2>&1 | grep '^touched-paths' || exit 1; \
	done
	for corner in slow fast; do paste $(ECO1_BUILD)/paths/frozen_$$corner.tsv $(ECO1_BUILD)/paths/eco1_$$corner.tsv \
	    | awk -F'\t' -v corner=$$corner '{ print $$1 "\t" $$2 "\t" $$5 "\t" $$3 "\t" $$6 }' \
	    | sed "1s/.*/register\tfrozen $$corner in\teco1 $$corner in\tfrozen $$corner out\teco1 $$corner out/"; done \
	    | tee $(ECO1_BUILD)/paths/touched_paths.tsv

# Sign off the ECO's block and run the own checks on it
# The checks read the ECO's databases and sign-off's extraction of it; reset-x runs on the patched RTL. The ECO
# keeps the frozen floorplan, so the starting utilization is the frozen grid database's, and the muted-power
# check runs the frozen bench's workload, which the patched bench runs unchanged, on the ECO's netlist.
eco1-signoff:
	status=0; \
	$(MAKE) --no-print-directory eco1-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks || status=1; \
	exit $$status

eco1-signoff-run: $(ECO1_BUILD)/final.gds $(ECO1_VIEWS)/tralee_ics.lef
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tralee_ics_eco1 $(SIGNOFF_RECORD)

eco1-checks: $(ECO1_BUILD)/final.gds
	status=0; \
	(cd $(ECO1_SRC) && $(CURDIR)/scripts/reset_x.sh $(CURDIR)/$(ECO1_CHECKS)/reset_x) || status=1; \
	$(MAKE) eco1-except || status=1; \
	$(MAKE) eco1-variants || status=1; \
	$(MAKE) -k checks-final current-check utilization-check FINAL_DB=$(ECO1_BUILD)/final.odb FINAL_GDS=$(ECO1_BUILD)/final.gds \
	    CHECKS_BUILD=$(ECO1_CHECKS) CHECKS_SPEF_DIR=$(ECO1_SPEF_DIR) || status=1; \
	$(MAKE) eco1-paths || status=1; \
	exit $$status

# Apply the patch to the repaired block, after two bad patches that must be rejected
# ECO1_START_BUILD names the folder that holds eco_close.odb. Not part of CI, since it needs the routed block.
ECO1_START_BUILD ?= $(FLOW_BUILD)
eco1-apply-check: SHELL := /bin/bash
eco1-apply-check: .SHELLFLAGS := -o pipefail -ec
eco1-apply-check: eco1-patch
	BUILD_DIR=$(ECO1_START_BUILD) ECO_PATCH=$(ECO1_BUILD)/patch.json ECO_REPORT_DIR=$(ECO1_BUILD) $(OPENROAD) eco/tests/apply_check.tcl 2>&1 | tee $(ECO1_BUILD)/logs/apply_check.log

# Write the frozen table's exceptions again from the first round's patch report, and compare the committed list
eco1-except: $(ECO1_BUILD)/eco1_routed.odb
	$(PYTHON) eco/frozen_except.py $(ECO1_BUILD)/eco1_routed_patch.rpt $(ECO1_BUILD)/frozen_except.toml
	@cmp -s $(ECO1_BUILD)/frozen_except.toml signoff/tralee_ics_eco1_except.toml \
	    || { echo "eco1-except: FAIL, signoff/tralee_ics_eco1_except.toml differs from $(ECO1_BUILD)/frozen_except.toml"; exit 1; }
	@echo "eco1-except: PASS, the committed exceptions match the patch report"

# Check the patch derivation on small netlists, five of them bad inputs it must reject
eco-patch-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider eco/tests
