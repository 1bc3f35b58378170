# RELEASE 2.1 VIEWS AND PROJECT CHECKS
# Release 2.0's checks on the balanced-chain layout, in folders of its own,
# with the chain bounds of flow/config_1250_chains.mk held on the placed and
# the final layout. The simulator's cell models are written in a folder of
# the release's own, since release 2.0's checks may run beside these.
CHAINS_CHECKS_DIR := $(CHAINS_DIR)/checks
CHAINS_VIEW_VARS   = HANDOFF=$(CHAINS_HANDOFF) HANDOFF_RESULTS=$(abspath $(CHAINS_RESULTS)) VIEW_LOGS=$(abspath $(CHAINS_LOGS)) \
                     VIEW_SDC_DIR=$(abspath $(CHAINS_FLOW)/views) FLOW_SDC=$(abspath $(CHAINS_SDC)) \
                     HANDOFF_SOURCE_SDC_func=$(CHAINS_SDC)
CHAINS_CHECK_VARS  = CHECKS_DIR=$(CHAINS_CHECKS_DIR) CHECK_DEF=$(CHAINS_RESULTS)/6_final.def \
                     CHECK_SPEF=$(CHAINS_RESULTS)/6_final.spef CHECK_NETLIST=$(CHAINS_NETLIST) \
                     CHECK_FUNC_SDC=$(CHAINS_SDC) SYNTH_DIR=$(CHAINS_DIR)/models \
                     RTL_FILES="$(G1250_RTL_FILES)" TB_FILES=$(G1250_TB_FILES) $(CHAINS_VIEW_VARS) \
                     LATENCY_PLUSARGS="+test=rows +cases=$(G1250_CASES) +period_ns=$(G1250_PERIOD_NS)" \
                     LEF_REFERENCE=$(abspath build/handoff_metal)/rha.lef HANDOFF_REPORT=$(SO_BUILD)/rha_1250_chains/report.json \
                     SCAN_SPARES=spare_

.PHONY: chains-checks chains-checks-bad-all chains-checks-after chains-scan-placed chains-scan-final chains-scan-bad \
        chains-spare-check chains-floorplan chains-floorplan-bad chains-grt-gate-bad chains-ci

chains-checks: g1250-src chains-scan-final
	$(MAKE) --no-print-directory -k check-clocks check-gray check-vt check-outline check-scan check-xcheck check-latency \
	    check-model-arcs check-lef chains-spare-check chains-floorplan $(CHAINS_CHECK_VARS)

chains-checks-bad-all: chains-scan-bad chains-floorplan-bad chains-grt-gate-bad

chains-checks-after:
	$(MAKE) --no-print-directory -k check-handoff-sdc check-handoff-sdc-bad $(CHAINS_CHECK_VARS)

# SCAN CHAINS
# The floorplan checker's scan rules with the chain bounds of the config, on
# the placed layout (in CI) and on the final one.
CHAINS_SCAN_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config_1250_chains.mk \
                    --platform $(FLOW_HOME)/platforms/asap7 --netlist $(CHAINS_NETLIST)

chains-scan-placed:
	$(MAKE) --no-print-directory flow-check $(CHAINS_FLOW_VARS)

chains-scan-final:
	@mkdir -p $(CHAINS_CHECKS_DIR)
	@status=0; $(CHAINS_SCAN_CHECK) --only-scan --def $(CHAINS_RESULTS)/6_final.def --spares $(G1250_SPARE_PLAN) \
	    > $(CHAINS_CHECKS_DIR)/scan_chains.out 2>&1 || status=$$?; \
	    cat $(CHAINS_CHECKS_DIR)/scan_chains.out; exit $$status

# Two planted faults on a copy of the layout: chain 8 carried on into chain
# 9, which breaks the length bound, and one lock-up latch bypassed.
# CHAINS_SCAN_DEF names the placed layout in CI.
CHAINS_SCAN_DEF ?= $(CHAINS_RESULTS)/6_final.def

chains-scan-bad: CHECKS_DIR = $(CHAINS_CHECKS_DIR)
chains-scan-bad:
	@mkdir -p $(CHAINS_CHECKS_DIR)/bad
	$(PYTHON) tests/cases/scan_chains/plant.py over-bound $(CHAINS_SCAN_DEF) $(CHAINS_CHECKS_DIR)/bad/over_bound.def
	$(call expect_failure,scan_over_bound,$(CHAINS_SCAN_CHECK) --only-scan --def $(CHAINS_CHECKS_DIR)/bad/over_bound.def,tests/cases/scan_chains/over_bound.expected)
	$(PYTHON) tests/cases/scan_chains/plant.py no-lockup $(CHAINS_SCAN_DEF) $(CHAINS_CHECKS_DIR)/bad/no_lockup.def
	$(call expect_failure,scan_no_lockup,$(CHAINS_SCAN_CHECK) --only-scan --def $(CHAINS_CHECKS_DIR)/bad/no_lockup.def,tests/cases/scan_chains/no_lockup.expected)

# GLOBAL ROUTE GATE
# Release 2.0's global route, which left gcells over capacity for detailed
# routing to clear, must stop the gate.
chains-grt-gate-bad: CHECKS_DIR = $(CHAINS_CHECKS_DIR)
chains-grt-gate-bad:
	$(call expect_failure,grt_gate,GRT_CHECK_DB=$(abspath $(G1250_RESULTS))/5_1_grt.odb $(MAKE) --no-print-directory flow-run-script \
	    FLOW_SCRIPT=$(abspath flow/grt_overflow.tcl) FLOW_LOG_STEM=5_1_grt_gate_bad $(CHAINS_FLOW_VARS),tests/cases/grt_gate/expected)

# SPARES AND FLOORPLAN
# Release 2.0's spare check, with this release's chain rules for the spares
# that must stay off the chains.
CHAINS_SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config_1250_chains.mk \
                     --platform $(FLOW_HOME)/platforms/asap7 --only-spares --spares $(G1250_SPARE_PLAN)

chains-spare-check:
	@mkdir -p $(CHAINS_CHECKS_DIR)
	@status=0; $(CHAINS_SPARE_CHECK) --def $(CHAINS_RESULTS)/6_final.def --netlist $(CHAINS_RESULTS)/6_final.v \
	    > $(CHAINS_CHECKS_DIR)/spare_check.out 2>&1 || status=$$?; \
	    cat $(CHAINS_CHECKS_DIR)/spare_check.out; exit $$status

chains-floorplan:
	$(MAKE) --no-print-directory g1250-floorplan G1250_CHECKS_DIR=$(CHAINS_CHECKS_DIR) \
	    G1250_FLOORPLAN_DEF=$(CHAINS_RESULTS)/6_final.def

chains-floorplan-bad:
	$(MAKE) --no-print-directory g1250-floorplan-bad G1250_CHECKS_DIR=$(CHAINS_CHECKS_DIR) \
	    G1250_FLOORPLAN_DEF=$(CHAINS_RESULTS)/6_final.def

# LANDING CHECKS
# The placed layout against the floorplan and the chain bounds with their
# planted faults, and sign-off's early checks on it.
chains-ci: chains-placed flow-placed
	$(MAKE) --no-print-directory chains-scan-placed chains-scan-bad CHAINS_SCAN_DEF=$(CHAINS_FLOW)/placed.def
	$(MAKE) --no-print-directory g1250-floorplan G1250_CHECKS_DIR=$(CHAINS_CHECKS_DIR) \
	    G1250_FLOORPLAN_DEF=$(CHAINS_FLOW)/placed.def G1250_FLOORPLAN_REF=$(FLOW_BUILD)/placed.def
	$(SIGNOFF) run $(CONFIG_CHAINS) --early $(CHAINS_FLOW)/placed.def --out $(SO_BUILD)/early_1250_chains
