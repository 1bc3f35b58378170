# RELEASE 1.3 VIEWS AND PROJECT CHECKS
# The metal-only layout gets the hand-off views and the layout's project checks
# in folders of its own, with the 1.3 RTL for the RTL-only checks. The abstract
# must equal release 1.2's, since only wiring inside the block changes.
METAL_HANDOFF    := $(abspath build/handoff_metal)
METAL_LOGS        = $(FLOW_BUILD)/logs/asap7/rha/$(METAL_VARIANT)
METAL_CHECKS_DIR := build/checks_metal
METAL_VIEW_VARS   = HANDOFF=$(METAL_HANDOFF) HANDOFF_RESULTS=$(METAL_RESULTS) VIEW_LOGS=$(METAL_LOGS) \
                    VIEW_SDC_DIR=$(FLOW_BUILD)/views_metal
METAL_CHECK_VARS  = CHECKS_DIR=$(METAL_CHECKS_DIR) CHECK_DEF=$(METAL_RESULTS)/6_final.def \
                    CHECK_SPEF=$(METAL_RESULTS)/6_final.spef SYNTH_DIR=$(METAL_DIR)/synth \
                    RTL_FILES="$(METAL_RTL_FILES)" TB_FILES=$(METAL_TB_FILES) $(METAL_VIEW_VARS) \
                    LEF_REFERENCE=$(SPARE_HANDOFF)/rha.lef HANDOFF_REPORT=$(SO_BUILD)/rha_metal/report.json SCAN_SPARES=spare_

.PHONY: metal-handoff metal-checks metal-checks-bad-all metal-checks-after metal-spare-check metal-spare-check-bad metal-spare-check-tied

metal-handoff: metal-layout
	$(MAKE) --no-print-directory flow-handoff $(METAL_VIEW_VARS)

metal-checks: metal-src
	$(MAKE) --no-print-directory -k check-clocks check-gray check-vt check-scan check-xcheck check-latency \
	    check-model-arcs check-lef metal-spare-check $(METAL_CHECK_VARS)
	$(MAKE) --no-print-directory metal-bench-netlist-1v3 NETLIST=$(METAL_LAYOUT)/rha.v

metal-checks-bad-all: metal-masks-bad metal-spare-check-bad metal-spare-check-tied metal-unit-bad

metal-checks-after:
	$(MAKE) --no-print-directory -k check-handoff-sdc check-handoff-sdc-bad $(METAL_CHECK_VARS)

# SPARES AFTER THE FIX
# The spares that flow/metal.toml uses must be connected, and every other one
# still tied and open, with the distance figure taken over the unused ones.
METAL_SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --config $(CONFIG) --platform $(FLOW_HOME)/platforms/asap7 \
                    --only-spares --spares $(SPARE_PLAN) --used $(METAL_PLAN)

metal-spare-check:
	@test -f $(METAL_LAYOUT)/rha.def -a -f $(METAL_LAYOUT)/rha.v \
	    || { echo "metal-spare-check: no $(METAL_LAYOUT)/rha.def or rha.v, make metal-layout first"; exit 1; }
	@mkdir -p $(METAL_CHECKS_DIR)
	@status=0; $(METAL_SPARE_CHECK) --def $(METAL_LAYOUT)/rha.def --netlist $(METAL_LAYOUT)/rha.v \
	    > $(METAL_CHECKS_DIR)/spare_check.out 2>&1 || status=$$?; \
	    cat $(METAL_CHECKS_DIR)/spare_check.out; exit $$status

# The planted case's layout has none of the status island's spares, so the
# check of the spares in use must fail on it.
metal-spare-check-bad:
	$(call expect_failure,spares_used,$(METAL_SPARE_CHECK) --def $(SPARE_BAD)/rha.def --netlist $(SPARE_BAD)/rha.v,\
	    tests/cases/metal_spares/expected)

# On the release 1.2 layout the planned spares are still tied and open, so
# the same check must fail there too.
metal-spare-check-tied:
	$(call expect_failure,spares_tied,$(METAL_SPARE_CHECK) --def $(SPARE_LAYOUT)/rha.def --netlist $(SPARE_LAYOUT)/rha.v,\
	    tests/cases/metal_spares/tied.expected)
