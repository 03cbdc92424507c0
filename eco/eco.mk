# ECO 1: adaptation hold per receive antenna

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_SOURCES := design.json $(shell git ls-files rtl tb tests model designs 2>/dev/null)

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_BUILD)/design.json

# Copy the frozen sources and apply the patches
$(ECO1_BUILD)/design.json: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# Synthesize the patched copy with the frozen settings
# The frozen flow's own rule builds it, so that the ECO's netlist comes from the same script and digest.
eco1-synth: $(ECO1_BUILD)/design.json
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) FLOW_DESIGN_JSON=$(ECO1_BUILD)/design.json $(ECO1_BUILD)/synth.v
