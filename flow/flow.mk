# Tralee-ICS layout flow

FLOW_BUILD ?= build/tralee_ics
FLOW_DESIGN_JSON ?= design.json
FLOW_RTL ?= $(if $(FLOW_DESIGN_JSON),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["files"]))'))
FLOW_DEFINES ?= $(if $(FLOW_DESIGN_JSON),$(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(FLOW_DESIGN_JSON)")).get("defines") or {}).items()))'))
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_ENV := BUILD_DIR=$(FLOW_BUILD)
# Routing and the repair rounds run on twelve threads, pinned, since detailed routing repeats exactly only at the
# same count. The stages before them keep the setup's eight.
FLOW_ROUTE_ENV := $(FLOW_ENV) FLOW_THREADS=12
OPENROAD := openroad -no_init -exit

.PHONY: synth floorplan grid place cts route eco eco-signoff eco-close final views views-check-fault flow-ci floorplan-check floorplan-check-fault flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
grid: $(FLOW_BUILD)/grid.odb
place: $(FLOW_BUILD)/placed.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/routed.odb
eco: $(FLOW_BUILD)/eco.odb
eco-signoff: $(FLOW_BUILD)/eco_signoff.odb
eco-close: $(FLOW_BUILD)/eco_close.odb
final: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/tralee_ics.lef

# Stage inputs
# Each stage depends on a digest of its inputs that is rewritten only when their content changes,
# so a touched file or a fresh checkout rebuilds nothing.
FLOW_COMMON := flow/setup.tcl flow/open.tcl constraints/tralee_ics_flow.sdc
FLOW_INPUTS_synth := flow/setup.tcl flow/synth.tcl $(FLOW_RTL) $(FLOW_DESIGN_JSON)
FLOW_INPUTS_floorplan := $(FLOW_COMMON) flow/scan.tcl flow/floorplan.tcl $(FLOW_BUILD)/synth.v
FLOW_INPUTS_grid := $(FLOW_COMMON) flow/grid.tcl $(FLOW_BUILD)/floorplan.odb
FLOW_INPUTS_placed := $(FLOW_COMMON) flow/scan.tcl flow/macro_diodes.tcl flow/place.tcl flow/picture.tcl $(FLOW_BUILD)/grid.odb
FLOW_INPUTS_cts := $(FLOW_COMMON) flow/cts.tcl $(FLOW_BUILD)/placed.odb
FLOW_INPUTS_routed := $(FLOW_COMMON) flow/macro_diodes.tcl flow/route.tcl $(FLOW_BUILD)/cts.odb
FLOW_INPUTS_eco := $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco.tcl flow/eco_clock.tcl $(FLOW_BUILD)/routed.odb
FLOW_INPUTS_eco_signoff := $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_signoff.tcl flow/eco_offsets.tcl $(CONFIG) $(FLOW_BUILD)/eco.odb
FLOW_INPUTS_eco_close := $(FLOW_COMMON) flow/macro_diodes.tcl flow/eco.tcl flow/eco_close.tcl flow/eco_offsets.tcl flow/final.tcl flow/fill.json $(CONFIG) $(FLOW_BUILD)/eco_signoff.odb
FLOW_INPUTS_final := $(FLOW_COMMON) flow/final.tcl flow/fill.json flow/picture.tcl scripts/activ_fill.py $(FLOW_BUILD)/eco_close.odb
FLOW_INPUTS_views := flow/setup.tcl flow/open.tcl flow/views.tcl scripts/check_views.tcl scripts/check_views.py \
    constraints/tralee_ics_func.sdc constraints/tralee_ics_shift.sdc $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/%.digest: FORCE
	@mkdir -p $(FLOW_LOGS)
	@sha256sum $(FLOW_INPUTS_$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

FORCE:

$(FLOW_BUILD)/floorplan.digest: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/grid.digest: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/placed.digest: $(FLOW_BUILD)/grid.odb
$(FLOW_BUILD)/cts.digest: $(FLOW_BUILD)/placed.odb
$(FLOW_BUILD)/routed.digest: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/routed.odb
$(FLOW_BUILD)/eco_signoff.digest: $(FLOW_BUILD)/eco.odb
$(FLOW_BUILD)/eco_close.digest: $(FLOW_BUILD)/eco_signoff.odb
$(FLOW_BUILD)/final.digest: $(FLOW_BUILD)/eco_close.odb
$(FLOW_BUILD)/views.digest: $(FLOW_BUILD)/final.gds

# Stages
# Recipes run under bash with pipefail, so that tee hides no failure.
$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/tralee_ics.lef: SHELL := /bin/bash
$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/tralee_ics.lef: .SHELLFLAGS := -o pipefail -ec
$(FLOW_BUILD)/%.odb: SHELL := /bin/bash
$(FLOW_BUILD)/%.odb: .SHELLFLAGS := -o pipefail -ec

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.digest
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL files, set FLOW_DESIGN_JSON or FLOW_RTL"; exit 1; }
	$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" RTL_DEFINES="$(FLOW_DEFINES)" yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep "^synth:" $(FLOW_LOGS)/synth.log

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan.log

$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/grid.digest
	$(FLOW_ENV) $(OPENROAD) flow/grid.tcl 2>&1 | tee $(FLOW_LOGS)/grid.log

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.digest
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/place.log
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(FLOW_LOGS)/picture.log

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.digest
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/cts.log

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/routed.digest
	$(FLOW_ROUTE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/route.log

# Three repair rounds, each a session of its own and each on the previous one's extracted wires; the last
# also mends the clock, antenna failures and hold with a wider margin.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.digest
	$(FLOW_ROUTE_ENV) ECO_FROM=routed ECO_TO=eco_1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco_1.log
	$(FLOW_ROUTE_ENV) ECO_FROM=eco_1 ECO_TO=eco_2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco_2.log
	$(FLOW_ROUTE_ENV) ECO_FROM=eco_2 ECO_TO=eco ECO_FINISH=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco.log

# A fourth round times sign-off's own extraction of the third round's database, which the flow's extraction
# underestimates on long nets: run 15's third round read +0.090 ns of hold at fast where sign-off read -0.019 ns,
# and sign-off found four slew misses that the round's 25% margin had not seen. The extraction is read from a
# folder that offers the third round's database as the final one.
FLOW_ECO_EXTRACT := $(FLOW_BUILD)/eco_extract
$(FLOW_BUILD)/eco_signoff.odb: $(FLOW_BUILD)/eco_signoff.digest
	rm -rf $(FLOW_ECO_EXTRACT) build/signoff/eco_extract
	mkdir -p $(FLOW_ECO_EXTRACT)
	ln -s $(abspath $(FLOW_BUILD))/eco.odb $(FLOW_ECO_EXTRACT)/final.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(FLOW_ECO_EXTRACT) --only parasitics --out build/signoff/eco_extract \
	    2>&1 | tee $(FLOW_LOGS)/eco_extract.log
	$(FLOW_ROUTE_ENV) ECO_FROM=eco ECO_TO=eco_signoff ECO_FINISH=1 ECO_SPEF_DIR=build/signoff/eco_extract/parasitics \
	    ECO_EXTRA=flow/eco_signoff.tcl $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco_signoff.log

# A fifth round times sign-off's extraction of the fourth round's database, filled as the final one will be, and
# buffers the data and clock nets whose slew it finds over the limit or near it, with hold repaired to 0.15 ns
# (run 16's fourth round lost up to 0.15 ns of its 0.12 ns margin to its own routing) and setup to 0.05 ns (run 22
# kept +0.009 ns, and a trial of the macro offset fix lost 0.033 ns of its +0.029 ns to the round's own routing).
FLOW_ECO_FILLED := $(FLOW_BUILD)/eco_filled
$(FLOW_BUILD)/eco_close.odb: $(FLOW_BUILD)/eco_close.digest
	rm -rf $(FLOW_ECO_FILLED) build/signoff/eco_filled
	mkdir -p $(FLOW_ECO_FILLED)
	$(FLOW_ENV) FINAL_FROM=eco_signoff FINAL_TO=eco_filled/final $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_LOGS)/eco_filled.log
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(FLOW_ECO_FILLED) --only parasitics --out build/signoff/eco_filled \
	    2>&1 | tee $(FLOW_LOGS)/eco_filled_extract.log
	$(FLOW_ROUTE_ENV) ECO_FROM=eco_signoff ECO_TO=eco_close ECO_HOLD_MARGIN=0.15 ECO_SETUP_MARGIN=0.05 ECO_SPEF_DIR=build/signoff/eco_filled/parasitics \
	    ECO_EXTRA=flow/eco_close.tcl $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco_close.log

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.digest
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_LOGS)/final.log
	$(FLOW_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(FLOW_LOGS)/picture_final.log

# Stream out, then fill Activ
# The technology file names the LEFs relative to the DEF's folder, or the stream loses its vias. The rows leave
# no room for Activ fill, so scripts/activ_fill.py fills the ring and the macro halos on the streamed GDS.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lef/$(macro).lef)
FLOW_MACRO_GDS := $(foreach macro,$(FLOW_MACROS),$(firstword $(wildcard $(FLOW_PLATFORM)/gds/$(macro).gds $(FLOW_SRAM)/gds/$(macro).gds)))
FLOW_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --map-files $(FLOW_PLATFORM)/sg13g2.map \
	    --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=tralee_ics -rd in_def=$(FLOW_BUILD)/final.def \
	    -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_MACRO_GDS)" -rd seal_file="" \
	    -rd out_file=$(FLOW_BUILD)/final_streamed.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/gds.log
	python3 scripts/activ_fill.py $(FLOW_BUILD)/final_streamed.gds $@ 2>&1 | tee $(FLOW_LOGS)/activ_fill.log

# Hand-off views
# Every corner and mode gets a session of its own, since a session with several corners writes the slow
# clock-to-output into the fast model. The views are then read back as a chip reads them, and the LEF is
# removed when a read fails, so that the next make writes them again.
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_SHOW := grep -E '^(views|views-check):|^\[ERROR|^Error'

# Read a views folder back, $(1), and log to $(2)
FLOW_VIEWS_CHECK = status=0; rm -f $(2); \
	for part in abstract netlist func_slow shift_slow func_typ shift_typ func_fast shift_fast; do \
	    $(FLOW_ENV) VIEWS_DIR=$(1) VIEWS_CHECK=$$part $(OPENROAD) scripts/check_views.tcl 2>&1 | tee -a $(2) | $(FLOW_SHOW) || status=1; \
	done; \
	klayout -b -r scripts/check_views.py -rd views=$(1) 2>&1 | tee -a $(2) | $(FLOW_SHOW) || status=1; \
	test $$status = 0

$(FLOW_VIEWS)/tralee_ics.lef: $(FLOW_BUILD)/views.digest
	rm -rf $(FLOW_VIEWS)
	for corner in slow typ fast; do \
	    for mode in func shift; do \
	        $(FLOW_ENV) VIEW=model VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 \
	            | tee $(FLOW_LOGS)/views_$${mode}_$$corner.log | $(FLOW_SHOW); \
	    done; \
	done
	for mode in func shift; do \
	    $(FLOW_ENV) VIEW=constraints VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_$$mode.log | $(FLOW_SHOW); \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_VIEWS)/tralee_ics.gds
	$(call FLOW_VIEWS_CHECK,$(FLOW_VIEWS),$(FLOW_LOGS)/views_check.log) || { rm -f $@; exit 1; }

# Empty the abstract in a scratch copy of the views and expect the check to reject it
FLOW_VIEWS_FAULT := $(FLOW_BUILD)/views_fault

views-check-fault: SHELL := /bin/bash
views-check-fault: .SHELLFLAGS := -o pipefail -ec
views-check-fault: $(FLOW_VIEWS)/tralee_ics.lef
	rm -rf $(FLOW_VIEWS_FAULT)
	mkdir -p $(FLOW_VIEWS_FAULT)
	ln -s $(abspath $(FLOW_VIEWS))/* $(FLOW_VIEWS_FAULT)/
	rm $(FLOW_VIEWS_FAULT)/tralee_ics.lef
	touch $(FLOW_VIEWS_FAULT)/tralee_ics.lef
	@if $(call FLOW_VIEWS_CHECK,$(FLOW_VIEWS_FAULT),$(FLOW_LOGS)/views_check_fault.log); then \
	    echo "views-check-fault: the check passed views with an empty LEF"; exit 1; \
	elif ! grep -q '^views-check: FAIL, tralee_ics.lef is empty' $(FLOW_LOGS)/views_check_fault.log; then \
	    echo "views-check-fault: the check failed, but not on the empty LEF"; exit 1; \
	else \
	    echo "views-check-fault: the check rejected views with an empty LEF, as it must"; \
	fi

# CI: the flow through placement with its own checks, then the floorplan and scan check
flow-ci: $(FLOW_BUILD)/placed.odb

floorplan-check: $(FLOW_BUILD)/placed.odb
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# Spoil a copy of the placed block and expect the floorplan check to reject it
floorplan-check-fault: $(FLOW_BUILD)/placed.odb
	$(FLOW_ENV) $(OPENROAD) flow/spoil_floorplan.tcl
	@if $(FLOW_ENV) CHECK_PLACED=$(FLOW_BUILD)/spoiled.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "floorplan-check-fault: the check passed a spoiled block"; exit 1; \
	else \
	    echo "floorplan-check-fault: the check rejected the spoiled block, as it must"; \
	fi

flow-clean:
	rm -rf $(FLOW_BUILD)
