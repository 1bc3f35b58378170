# RELEASE 1.2 VIEWS AND PROJECT CHECKS
# The spare layout gets the hand-off views and the layout's project checks in
# folders of its own. The RTL is release 1.1's, so the RTL-only checks
# (four-state run, latency, rate sweep) are not run again for it.
SPARE_HANDOFF    := $(abspath build/handoff_spare)
SPARE_LOGS        = $(FLOW_BUILD)/logs/asap7/rha/$(SPARE_VARIANT)
SPARE_CHECKS_DIR := build/checks_spare
SPARE_VIEW_VARS   = HANDOFF=$(SPARE_HANDOFF) HANDOFF_RESULTS=$(SPARE_RESULTS) VIEW_LOGS=$(SPARE_LOGS) \
                    VIEW_SDC_DIR=$(FLOW_BUILD)/views_spare
SPARE_CHECK_VARS  = CHECKS_DIR=$(SPARE_CHECKS_DIR) CHECK_DEF=$(SPARE_RESULTS)/6_final.def \
                    CHECK_SPEF=$(SPARE_RESULTS)/6_final.spef SYNTH_DIR=$(ECO_DIR)/synth \
                    RTL_FILES="$(ECO_RTL_FILES)" TB_FILES=$(ECO_SRC)/tb/rha_tb.sv $(SPARE_VIEW_VARS) \
                    LEF_REFERENCE=$(ECO_HANDOFF)/rha.lef HANDOFF_REPORT=$(SO_BUILD)/rha_spare/report.json SCAN_SPARES=spare_

.PHONY: spare-handoff spare-checks spare-checks-bad-all spare-checks-after spare-scan-bad spare-scan-bad-run

spare-handoff: spare-layout
	$(MAKE) --no-print-directory flow-handoff $(SPARE_VIEW_VARS)

spare-checks: eco-src
	$(MAKE) --no-print-directory -k check-clocks check-gray check-vt check-outline check-scan \
	    check-model-arcs check-lef spare-check $(SPARE_CHECK_VARS)

spare-checks-bad-all: spare-check-bad spare-scan-bad

# The chain check must refuse the stitched netlist when lane 0's flops are
# named as spares, because every one of them is on chain 8.
spare-scan-bad:
	$(MAKE) --no-print-directory spare-scan-bad-run $(SPARE_CHECK_VARS)

spare-scan-bad-run:
	$(call expect_failure,scan_spare,$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_DIR)/bad_spare_chains.svh \
	    --spare-prefix u_lane0.,tests/cases/scan_shift/spare_on_chain.expected)

spare-checks-after:
	$(MAKE) --no-print-directory -k check-handoff-sdc check-handoff-sdc-bad $(SPARE_CHECK_VARS)
