# Tralee-ICS own sign-off checks

FLOW_BUILD ?= build/tralee_ics
CHECKS_BUILD := build/checks
CHECKS_FAULTS := $(CHECKS_BUILD)/faults
CHECKS_OPENROAD := openroad -no_init -exit
CHECKS_SPEF_DIR ?= build/signoff/tralee_ics/parasitics

# Databases that the checks read
UTILIZATION_DB ?= $(FLOW_BUILD)/grid.odb
PLACED_DB ?= $(FLOW_BUILD)/placed.odb
FINAL_DB ?= $(FLOW_BUILD)/final.odb
FINAL_GDS ?= $(FLOW_BUILD)/final.gds

.PHONY: checks-place checks-final reset-x scan-shift scan-shift-placed utilization-check clock-check clock-check-cts \
	hold-buffer-check mute-power-check density-check current-check current-check-fault check-faults check-faults-place \
	check-faults-final clock-check-fault antenna-check antenna-check-fault

reset-x scan-shift scan-shift-placed utilization-check clock-check clock-check-cts hold-buffer-check mute-power-check \
density-check current-check current-check-fault check-faults check-faults-place check-faults-final clock-check-fault \
antenna-check antenna-check-fault: SHELL := /bin/bash
reset-x scan-shift scan-shift-placed utilization-check clock-check clock-check-cts hold-buffer-check mute-power-check \
density-check current-check current-check-fault check-faults check-faults-place check-faults-final clock-check-fault \
antenna-check antenna-check-fault: .SHELLFLAGS := -o pipefail -ec

# Checks that need only the placed block
checks-place: reset-x utilization-check scan-shift-placed

# Checks of the final block
checks-final: scan-shift clock-check hold-buffer-check mute-power-check density-check antenna-check

# Four-state reset check on the RTL
reset-x:
	scripts/reset_x.sh $(CHECKS_BUILD)/reset_x

# Scan shift through every chain of the final or the placed block
scan-shift: $(FINAL_DB)
	scripts/scan_shift.sh $(FINAL_DB) $(CHECKS_BUILD)/scan_final

scan-shift-placed: $(PLACED_DB)
	scripts/scan_shift.sh $(PLACED_DB) $(CHECKS_BUILD)/scan_placed

# Starting utilization of the database entering placement
utilization-check: $(UTILIZATION_DB)
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(UTILIZATION_DB) $(CHECKS_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECKS_BUILD)/utilization.log
	@grep -q '^utilization-check: PASS' $(CHECKS_BUILD)/utilization.log

# Insertion delay, skew and offsets against the skew plan
clock-check: $(FINAL_DB) doc/skew_plan.rst
	@mkdir -p $(CHECKS_BUILD)/clock
	CHECK_DB=$(FINAL_DB) CHECK_PLAN=doc/skew_plan.rst CHECK_SPEF_DIR=$(CHECKS_SPEF_DIR) CHECK_OUT=$(CHECKS_BUILD)/clock \
	    $(CHECKS_OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock/clock.log
	@grep -q '^clock-check: PASS' $(CHECKS_BUILD)/clock/clock.log

# Clock spread at the clock tree stage, on the stage's own estimate, against the same skew plan and limits
CTS_DB ?= $(FLOW_BUILD)/cts.odb

clock-check-cts: $(CTS_DB) doc/skew_plan.rst
	@mkdir -p $(CHECKS_BUILD)/clock_cts
	CHECK_DB=$(CTS_DB) CHECK_PLAN=doc/skew_plan.rst CHECK_SPEF_DIR= CHECK_OUT=$(CHECKS_BUILD)/clock_cts \
	    $(CHECKS_OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_cts/clock.log
	@grep -q '^clock-check: PASS' $(CHECKS_BUILD)/clock_cts/clock.log

# Area of hold repair
hold-buffer-check: $(FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(FINAL_DB) $(CHECKS_OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS_BUILD)/hold_buffers.log
	@grep -q '^hold-buffer-check: PASS' $(CHECKS_BUILD)/hold_buffers.log

# Standard-cell power of the muted window against the sustained one
mute-power-check: $(FINAL_DB)
	CHECK_SPEF_DIR=$(CHECKS_SPEF_DIR) scripts/mute_power.sh $(FINAL_DB) $(CHECKS_BUILD)/mute_power
	@grep -q '^mute-power-check: PASS' $(CHECKS_BUILD)/mute_power/power.log

# Layer density of the final GDS on the kit's density deck, which sign-off leaves out
density-check: $(FINAL_GDS)
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/density_check.py $(FINAL_GDS) $(CHECKS_BUILD)/density 2>&1 | tee $(CHECKS_BUILD)/density.log

# Antenna ratios of the final GDS, macros included, on a strict copy of the kit's antenna deck
antenna-check: $(FINAL_GDS)
	@mkdir -p $(CHECKS_BUILD)/antenna
	scripts/antenna_gds.sh $(FINAL_GDS) tralee_ics $(CHECKS_BUILD)/antenna 2>&1 | tee $(CHECKS_BUILD)/antenna/antenna.log
	@grep -q '^antenna-check: PASS' $(CHECKS_BUILD)/antenna/antenna.log

# Expect the antenna check to reject a gate on long wires whose driver joins only on Metal5, and to pass it with a diode beside
ANTENNA_CASES := $(CHECKS_BUILD)/antenna_cases

antenna-check-fault:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON) scripts/antenna_gds_cases.py $(ANTENNA_CASES)
	@echo "check-faults: antenna-check on a gate whose driver joins only on Metal5"
	@if scripts/antenna_gds.sh $(ANTENNA_CASES)/antenna_bad.gds antenna_bad $(ANTENNA_CASES)/bad 2>&1 | tee $(ANTENNA_CASES)/bad.log; then \
	    echo "antenna-check-fault: the check passed a gate whose driver joins only on Metal5"; exit 1; \
	elif ! grep -q '^antenna-check: FAIL, [1-9][0-9]* violations\? in .*Ant\.b_Metal4' $(ANTENNA_CASES)/bad.log; then \
	    echo "antenna-check-fault: the check failed, but not on the gate's Metal4 ratio"; exit 1; \
	else \
	    echo "antenna-check-fault: the check rejected the gate whose driver joins only on Metal5, as it must"; \
	fi
	@echo "check-faults: antenna-check on the same gate with a diode cell beside it"
	scripts/antenna_gds.sh $(ANTENNA_CASES)/antenna_good.gds antenna_good $(ANTENNA_CASES)/good 2>&1 | tee $(ANTENNA_CASES)/good.log
	@grep -q '^antenna-check: PASS' $(ANTENNA_CASES)/good.log
	@echo "antenna-check-fault: the check passed the gate with a diode beside it"

# Average current of every signal net against the kit's wire and via limits
current-check: $(FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)/current
	CHECK_DB=$(FINAL_DB) CHECK_SPEF_DIR=$(CHECKS_SPEF_DIR) CHECK_OUT=$(CHECKS_BUILD)/current \
	    $(CHECKS_OPENROAD) scripts/current_density.tcl 2>&1 | tee $(CHECKS_BUILD)/current/current.log
	@grep -q '^current-check: PASS' $(CHECKS_BUILD)/current/current.log

# Tighten every limit a hundredfold and expect the current check to reject the block
current-check-fault: $(FINAL_DB)
	@mkdir -p $(CHECKS_FAULTS)/current
	@if CHECK_LIMIT_SCALE=0.01 CHECK_DB=$(FINAL_DB) CHECK_SPEF_DIR=$(CHECKS_SPEF_DIR) CHECK_OUT=$(CHECKS_FAULTS)/current \
	    $(CHECKS_OPENROAD) scripts/current_density.tcl 2>&1 | tee $(CHECKS_FAULTS)/current/current.log; then \
	    echo "current-check-fault: the check passed limits a hundred times tighter"; exit 1; \
	elif ! grep -q '^current-check: FAIL, [1-9][0-9]* of [0-9]* nets over their limit' $(CHECKS_FAULTS)/current/current.log; then \
	    echo "current-check-fault: the check failed, but not on the tightened limits"; exit 1; \
	else \
	    echo "current-check-fault: the check rejected limits a hundred times tighter, as it must"; \
	fi

# Show that every check rejects a bad input
check-faults: check-faults-place check-faults-final

check-faults-place: $(UTILIZATION_DB) $(PLACED_DB)
	@mkdir -p $(CHECKS_FAULTS)
	@echo "check-faults: reset-x on output_stage.sv without the reset of read_index"
	patch --quiet -o - rtl/output_stage.sv tests/cases/reset_x_fault.patch > $(CHECKS_FAULTS)/output_stage.sv
	! scripts/reset_x.sh $(CHECKS_FAULTS)/reset_x rtl/output_stage.sv=$(CHECKS_FAULTS)/output_stage.sv
	grep -q '^reset-x: FAIL' $(CHECKS_FAULTS)/reset_x/sim.log
	@echo "check-faults: utilization-check on a database with every second cell removed"
	FAULT_KIND=cells CHECK_DB=$(UTILIZATION_DB) FAULT_OUT=$(CHECKS_FAULTS)/cells.odb $(CHECKS_OPENROAD) scripts/fault_database.tcl
	! CHECK_DB=$(CHECKS_FAULTS)/cells.odb $(CHECKS_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECKS_FAULTS)/utilization.log
	grep -q '^utilization-check: FAIL' $(CHECKS_FAULTS)/utilization.log
	@echo "check-faults: scan-shift on a database with one chain link cut"
	FAULT_KIND=chain CHECK_DB=$(PLACED_DB) FAULT_OUT=$(CHECKS_FAULTS)/chain.odb $(CHECKS_OPENROAD) scripts/fault_database.tcl
	! scripts/scan_shift.sh $(CHECKS_FAULTS)/chain.odb $(CHECKS_FAULTS)/scan 2>&1 | tee $(CHECKS_FAULTS)/scan.log
	grep -q '^scan-shift: FAIL' $(CHECKS_FAULTS)/scan.log
	@echo "check-faults: every placed-block check rejected its bad input"

# Clock check faults, on the final block unless CLOCK_FAULT_DB names another database
CLOCK_FAULT_DB ?= $(FINAL_DB)
CLOCK_FAULT_SPEF_DIR ?= $(CHECKS_SPEF_DIR)

clock-check-fault: $(CLOCK_FAULT_DB) doc/skew_plan.rst
	@mkdir -p $(CHECKS_FAULTS)/clock $(CHECKS_FAULTS)/late_pin
	@echo "check-faults: clock-check on a skew plan with one offset moved by 200 ps"
	python3 scripts/fault_skew_plan.py doc/skew_plan.rst $(CHECKS_FAULTS)/skew_plan.rst 0.2 | tee $(CHECKS_FAULTS)/skew_plan.txt
	! CHECK_DB=$(CLOCK_FAULT_DB) CHECK_PLAN=$(CHECKS_FAULTS)/skew_plan.rst CHECK_SPEF_DIR=$(CLOCK_FAULT_SPEF_DIR) CHECK_OUT=$(CHECKS_FAULTS)/clock \
	    $(CHECKS_OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS_FAULTS)/clock/clock.log
	grep -q "^clock-check: slow corner, $$(sed -n "s/.*of '\(.*\)' from.*/\1/p" $(CHECKS_FAULTS)/skew_plan.txt) .* misses" $(CHECKS_FAULTS)/clock/clock.log
	@echo "check-faults: clock-check on a database with one accumulator clock pin behind a delay cell"
	FAULT_KIND=clock_pin FAULT_REGISTER='estimate_i[0]' CHECK_DB=$(CLOCK_FAULT_DB) FAULT_OUT=$(CHECKS_FAULTS)/late_pin.odb \
	    $(CHECKS_OPENROAD) scripts/fault_database.tcl
	! CHECK_DB=$(CHECKS_FAULTS)/late_pin.odb CHECK_PLAN=doc/skew_plan.rst CHECK_SPEF_DIR=$(CLOCK_FAULT_SPEF_DIR) CHECK_OUT=$(CHECKS_FAULTS)/late_pin \
	    $(CHECKS_OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS_FAULTS)/late_pin/clock.log
	grep -m 1 '^clock-check: slow corner, partition-sum accumulators ' $(CHECKS_FAULTS)/late_pin/clock.log > $(CHECKS_FAULTS)/late_pin/group.txt
	grep -q ' 1 of [0-9]* pins over .* worst pin estimate_i\[0\] .* misses ' $(CHECKS_FAULTS)/late_pin/group.txt
	@# Require the group mean to stay within the tolerance, so that only the pin judgement can reject the block
	awk '{ for (i = 1; i < NF; i++) { if ($$i == "offset") mean = $$(i + 1); if ($$i == "plan") plan = $$(i + 1) } } \
	    END { exit !(mean - plan <= 0.15 && plan - mean <= 0.15) }' $(CHECKS_FAULTS)/late_pin/group.txt
	@echo "check-faults: clock-check rejected one late accumulator pin in a group whose mean meets its plan"

check-faults-final: $(FINAL_DB) clock-check-fault antenna-check-fault
	@echo "check-faults: hold-buffer-check on a database with extra delay cells"
	FAULT_KIND=delay CHECK_DB=$(FINAL_DB) FAULT_OUT=$(CHECKS_FAULTS)/delay.odb $(CHECKS_OPENROAD) scripts/fault_database.tcl
	! CHECK_DB=$(CHECKS_FAULTS)/delay.odb $(CHECKS_OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS_FAULTS)/hold_buffers.log
	grep -q '^hold-buffer-check: FAIL' $(CHECKS_FAULTS)/hold_buffers.log
	@echo "check-faults: mute-power-check with the sustained and muted windows swapped"
	[ $(CHECKS_BUILD)/mute_power/counts.txt -nt $(FINAL_DB) ] || CHECK_SPEF_DIR=$(CHECKS_SPEF_DIR) scripts/mute_power.sh $(FINAL_DB) $(CHECKS_BUILD)/mute_power || true
	[ $(CHECKS_BUILD)/mute_power/counts.txt -nt $(FINAL_DB) ]
	awk 'NR == 2 { held = $$0; next } NR == 3 { print; print held; next } NR > 3 { print $$3, $$4, $$1, $$2; next } { print }' \
	    $(CHECKS_BUILD)/mute_power/counts.txt > $(CHECKS_FAULTS)/counts_swapped.txt
	! CHECK_JUDGE_ONLY=1 CHECK_SPEF_DIR=$(CHECKS_SPEF_DIR) scripts/mute_power.sh $(FINAL_DB) $(CHECKS_BUILD)/mute_power \
	    $(CHECKS_FAULTS)/counts_swapped.txt 2>&1 | tee $(CHECKS_FAULTS)/mute_power.log
	grep -q '^mute-power-check: FAIL, muted .* of sustained' $(CHECKS_FAULTS)/mute_power.log
	@echo "check-faults: every final-block check rejected its bad input"
