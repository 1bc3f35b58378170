# RELEASE 1.1 VIEWS AND PROJECT CHECKS
# The ECO layout gets the same hand-off views and project checks as release 1.0,
# each in folders of its own. Its sub-makes take the patched sources and their
# own synthesis folder, so that nothing of release 1.0 is rebuilt.
ECO_HANDOFF    := $(abspath build/handoff_eco)
ECO_LOGS        = $(FLOW_BUILD)/logs/asap7/rha/$(ECO_VARIANT)
ECO_CHECKS_DIR := build/checks_eco
ECO_VIEW_VARS   = HANDOFF=$(ECO_HANDOFF) HANDOFF_RESULTS=$(ECO_RESULTS) VIEW_LOGS=$(ECO_LOGS) \
                  VIEW_SDC_DIR=$(FLOW_BUILD)/views_eco
ECO_CHECK_VARS  = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_DEF=$(ECO_RESULTS)/6_final.def \
                  CHECK_SPEF=$(ECO_RESULTS)/6_final.spef SYNTH_DIR=$(ECO_DIR)/synth \
                  RTL_FILES="$(ECO_RTL_FILES)" TB_FILES=$(ECO_SRC)/tb/rha_tb.sv $(ECO_VIEW_VARS) \
                  LEF_REFERENCE=$(HANDOFF)/rha.lef HANDOFF_REPORT=$(SO_BUILD)/rha_eco/report.json

.PHONY: eco-handoff eco-checks eco-checks-bad-all eco-checks-after eco-pause-released

eco-handoff: eco-layout
	$(MAKE) --no-print-directory flow-handoff $(ECO_VIEW_VARS)

eco-checks: eco-src
	$(MAKE) --no-print-directory -k check-clocks check-gray check-vt check-outline check-scan check-xcheck \
	    check-latency check-model-arcs check-lef eco-bench-rates eco-bench-rates-released $(ECO_CHECK_VARS)

eco-checks-after:
	$(MAKE) --no-print-directory -k check-handoff-sdc check-handoff-sdc-bad $(ECO_CHECK_VARS)

eco-checks-bad-all: eco-checks-bad eco-bench-rates-bad eco-bench-bad eco-pause-released

# The pause run of the patched bench must fail on the released RTL, which lets
# a two-word stop pass and misassembles the records after it.
ECO_PAUSE_LOG := $(ECO_DIR)/pause_released.log
ECO_PAUSE_RUN  = $(call SIM_RUN,$(TB_TOP),$(RTL_FILES) $(ECO_SRC)/tb/rha_tb.sv,+test=pause +period_ns=0.941) \
                 > $(ECO_PAUSE_LOG) 2>&1; grep 'BENCH' $(ECO_PAUSE_LOG) | head -n 5; \
                 test "$$(tail -n 1 $(ECO_PAUSE_LOG))" = "BENCH PASS"

eco-pause-released: $(ECO_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	$(call expect_failure,pause_released,$(ECO_PAUSE_RUN),tests/cases/eco_bench/pause_released.expected)
