# RELEASE 2.0 VIEWS AND PROJECT CHECKS
# The grade's layout gets the hand-off views and the project's layout checks in
# folders of its own, with the grade's RTL, bench, cases and functional SDC.
# The abstract must equal release 1.3's, so that the grade drops into the
# base grade's place in the strip.
G1250_CHECKS_DIR := $(G1250_DIR)/checks
G1250_VIEW_VARS   = HANDOFF=$(G1250_HANDOFF) HANDOFF_RESULTS=$(abspath $(G1250_RESULTS)) VIEW_LOGS=$(abspath $(G1250_LOGS)) \
                    VIEW_SDC_DIR=$(abspath $(G1250_FLOW)/views) FLOW_SDC=$(abspath $(G1250_SDC)) \
                    HANDOFF_SOURCE_SDC_func=$(G1250_SDC)
G1250_CHECK_VARS  = CHECKS_DIR=$(G1250_CHECKS_DIR) CHECK_DEF=$(G1250_RESULTS)/6_final.def \
                    CHECK_SPEF=$(G1250_RESULTS)/6_final.spef CHECK_NETLIST=$(G1250_SYNTH_NETLIST) \
                    CHECK_FUNC_SDC=$(G1250_SDC) SYNTH_DIR=$(G1250_DIR)/synth \
                    RTL_FILES="$(G1250_RTL_FILES)" TB_FILES=$(G1250_TB_FILES) $(G1250_VIEW_VARS) \
                    LATENCY_PLUSARGS="+test=rows +cases=$(G1250_CASES) +period_ns=$(G1250_PERIOD_NS)" \
                    LEF_REFERENCE=$(abspath build/handoff_metal)/rha.lef HANDOFF_REPORT=$(SO_BUILD)/rha_1250/report.json \
                    SCAN_SPARES=spare_
G1250_REFERENCE_DEF := build/flow/results/asap7/rha/base/6_final.def

.PHONY: g1250-checks g1250-checks-bad-all g1250-checks-after g1250-spare-check g1250-floorplan g1250-floorplan-bad g1250-lef-bad

g1250-checks: g1250-src
	$(MAKE) --no-print-directory -k check-clocks check-gray check-vt check-outline check-scan check-xcheck check-latency \
	    check-model-arcs check-lef g1250-spare-check g1250-floorplan $(G1250_CHECK_VARS)

g1250-checks-bad-all: g1250-floorplan-bad g1250-lef-bad

g1250-checks-after:
	$(MAKE) --no-print-directory -k check-handoff-sdc check-handoff-sdc-bad $(G1250_CHECK_VARS)

# SPARES
# The release 1.2 plan, held on the grade's final layout: every island, its mix
# and radius, every spare input tied, and the distance bound.
G1250_SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config_1250.mk --platform $(FLOW_HOME)/platforms/asap7 \
                    --only-spares --spares $(G1250_SPARE_PLAN)

g1250-spare-check:
	@mkdir -p $(G1250_CHECKS_DIR)
	@status=0; $(G1250_SPARE_CHECK) --def $(G1250_RESULTS)/6_final.def --netlist $(G1250_RESULTS)/6_final.v \
	    > $(G1250_CHECKS_DIR)/spare_check.out 2>&1 || status=$$?; \
	    cat $(G1250_CHECKS_DIR)/spare_check.out; exit $$status

# FLOORPLAN
# Die, rows and macro places equal release 1.0's. G1250_FLOORPLAN_DEF and
# G1250_REFERENCE_DEF name the placed views in CI, which builds no final one.
G1250_FLOORPLAN_DEF ?= $(G1250_RESULTS)/6_final.def
G1250_FLOORPLAN_REF ?= $(G1250_REFERENCE_DEF)

g1250-floorplan:
	@mkdir -p $(G1250_CHECKS_DIR)
	@status=0; $(PYTHON) scripts/floorplan_same.py $(G1250_FLOORPLAN_DEF) --reference $(G1250_FLOORPLAN_REF) \
	    > $(G1250_CHECKS_DIR)/floorplan_same.out 2>&1 || status=$$?; \
	    cat $(G1250_CHECKS_DIR)/floorplan_same.out; exit $$status

# A copy of the grade's layout with bank 3's SRAM moved one M4 pitch east.
G1250_MOVED_DEF = $(G1250_CHECKS_DIR)/bad/moved_macro.def

g1250-floorplan-bad: CHECKS_DIR = $(G1250_CHECKS_DIR)
g1250-floorplan-bad:
	@mkdir -p $(G1250_CHECKS_DIR)/bad
	sed 's/^\( *- u_core\.u_bank3\.u_sram\.u_ram fakeram_256x64 + FIXED ( \)144966 0 )/\1145182 0 )/' \
	    $(G1250_FLOORPLAN_DEF) > $(G1250_MOVED_DEF)
	@! cmp -s $(G1250_FLOORPLAN_DEF) $(G1250_MOVED_DEF) || { echo "g1250-floorplan-bad: the macro was not moved"; exit 1; }
	$(call expect_failure,floorplan_same,$(PYTHON) scripts/floorplan_same.py $(G1250_MOVED_DEF) \
	    --reference $(G1250_FLOORPLAN_REF),tests/cases/floorplan_same/expected)

# DROP-IN ABSTRACT
# A copy of the grade's abstract with one lane pin moved half a pin pitch along
# the edge must fail against release 1.3's abstract.
G1250_MOVED_LEF = $(G1250_CHECKS_DIR)/bad/moved_pin.lef

g1250-lef-bad: CHECKS_DIR = $(G1250_CHECKS_DIR)
g1250-lef-bad:
	@mkdir -p $(G1250_CHECKS_DIR)/bad
	$(PYTHON) tests/cases/lef_check/move_pin.py $(G1250_HANDOFF)/rha.lef $(G1250_MOVED_LEF) 'lane2_data[7]' 0.216 0
	$(call expect_failure,lef_same_1250,$(PYTHON) scripts/lef_check.py $(G1250_MOVED_LEF) \
	    --same-as $(abspath build/handoff_metal)/rha.lef,tests/cases/lef_check/expected_same)
