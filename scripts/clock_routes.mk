# Clock routes against the clock stage estimate

CLOCK_ROUTES_ESTIMATE ?= build/tralee_ics/cts.odb
CLOCK_ROUTES_ROUTED ?= build/tralee_ics/routed.odb
CLOCK_ROUTES_SPEF ?= $(basename $(CLOCK_ROUTES_ROUTED))_slow.spef
CLOCK_ROUTES_OUT ?= build/clock_routes
CLOCK_ROUTES_RUN := ROUTES_OUT=$(CLOCK_ROUTES_OUT) ROUTES_PLAN=doc/skew_plan.rst openroad -no_init -exit scripts/clock_routes.tcl

.PHONY: clock-routes
clock-routes: SHELL := /bin/bash
clock-routes: .SHELLFLAGS := -o pipefail -ec

# Measure both databases, then compare them
clock-routes:
	@mkdir -p $(CLOCK_ROUTES_OUT)
	@rm -f $(CLOCK_ROUTES_OUT)/*.data
	ROUTES_STEP=estimate ROUTES_DB=$(CLOCK_ROUTES_ESTIMATE) $(CLOCK_ROUTES_RUN) 2>&1 | tee $(CLOCK_ROUTES_OUT)/estimate.log
	@grep -q '^clock-routes: estimate: PASS' $(CLOCK_ROUTES_OUT)/estimate.log
	ROUTES_STEP=routed ROUTES_DB=$(CLOCK_ROUTES_ROUTED) ROUTES_SPEF=$(CLOCK_ROUTES_SPEF) $(CLOCK_ROUTES_RUN) 2>&1 | tee $(CLOCK_ROUTES_OUT)/routed.log
	@grep -q '^clock-routes: routed: PASS' $(CLOCK_ROUTES_OUT)/routed.log
	ROUTES_STEP=report $(CLOCK_ROUTES_RUN) 2>&1 | tee $(CLOCK_ROUTES_OUT)/report.log
	@grep -q '^clock-routes: report: PASS' $(CLOCK_ROUTES_OUT)/report.log
