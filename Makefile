# Mannheim-RHA block build. `make ci` is the landing check; `make signoff` rebuilds
# every result from a clean checkout and runs sign-off.

include flow/flow.mk

PYTHON    ?= python3
SIGNOFF   ?= signoff
CONFIG_SO := signoff/rha.toml
SO_BUILD  := build/signoff

.PHONY: ci test-model signoff-ci signoff-early equiv-ci model signoff signoff-full clean

# LANDING CHECKS
ci: test-model signoff-ci synth flow-placed equiv-ci signoff-early flow-check flow-check-bad flow-placed-bad
	@echo "ci: every landing check passed"

test-model:
	$(PYTHON) -m pytest -q tests

signoff-ci:
	$(SIGNOFF) run $(CONFIG_SO) --only lock,design,bench,mutants --out $(SO_BUILD)/ci -j 4

# The placed netlist, with the scan chains stitched, for the equivalence check.
$(FLOW_BUILD)/placed.v: $(FLOW_BUILD)/placed.def flow/write_placed_netlist.tcl
	PLACED_NETLIST=$(abspath $@) $(RUN_SCRIPT)$(CURDIR)/flow/write_placed_netlist.tcl RUN_LOG_NAME_STEM=3_9_placed_netlist

equiv-ci: $(FLOW_BUILD)/placed.v
	$(MAKE) equiv-placed PLACED_NETLIST=$(abspath $(FLOW_BUILD)/placed.v)

signoff-early: flow-placed
	$(SIGNOFF) run $(CONFIG_SO) --early $(FLOW_BUILD)/placed.def --out $(SO_BUILD)/early

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh build/model

clean:
	rm -rf build/*
