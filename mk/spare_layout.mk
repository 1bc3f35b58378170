# RELEASE 1.2 SPARE CELLS
# Spare-cell islands go into the release 1.1 routed layout as an ECO that moves,
# resizes and removes no cell: fill gives way only inside the islands' windows,
# the spares and their tie cells are legalized there with every other cell
# locked, and the tie nets are routed incrementally. The stages run in the
# flow's variant 'spare'. Its global and detailed route stages are the 1.1
# ECO's scripts, which read and write the variant's eco_*.odb files.
SPARE_VARIANT := spare
SPARE_DIR     := build/spare
SPARE_LAYOUT  := $(SPARE_DIR)/layout
SPARE_STAMPS  := $(SPARE_LAYOUT)/inputs
SPARE_RESULTS := $(FLOW_BUILD)/results/asap7/rha/$(SPARE_VARIANT)
SPARE_REPORTS := $(FLOW_BUILD)/reports/asap7/rha/$(SPARE_VARIANT)
SPARE_START   := $(ECO_RESULTS)/6_final.odb
SPARE_PLAN    := flow/spares.toml
SPARE_PLAN_TCL := $(SPARE_LAYOUT)/plan.tcl

SPARE_ENV = SPARE_LIST_DIR=$(abspath $(SPARE_LAYOUT)) ECO_LIST_DIR=$(abspath $(SPARE_LAYOUT)) \
            FLOW_SDC_PATH=$(FLOW_SDC) SHIFT_SDC_PATH=$(SHIFT_SDC)
SPARE_RUN = $(SPARE_ENV) $(ORFS) run FLOW_VARIANT=$(SPARE_VARIANT) RUN_SCRIPT=

.PHONY: spare-place spare-grt spare-layout spare-report spare-layout-all

define spare_stamp
$(SPARE_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(SPARE_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "spare stage $(1): inputs changed"; fi
endef

# PLAN
$(SPARE_PLAN_TCL): $(SPARE_PLAN) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --plan $(SPARE_PLAN) --tcl $@.new
	mv $@.new $@

# PLACEMENT
$(eval $(call spare_stamp,place,$(SPARE_START) $(SPARE_PLAN_TCL) flow/spare_place.tcl $(FLOW_SDC)))

SPARE_LISTS := $(addprefix $(SPARE_LAYOUT)/,cells_added.txt nets_touched.txt fillers_removed.txt)

$(SPARE_RESULTS)/eco_2_place.odb $(SPARE_LISTS) &: $(SPARE_STAMPS)/place.sum
	SPARE_START_ODB=$(abspath $(SPARE_START)) SPARE_PLAN_TCL=$(abspath $(SPARE_PLAN_TCL)) \
	    $(SPARE_RUN)$(abspath flow/spare_place.tcl) RUN_LOG_NAME_STEM=spare_1_place

spare-place: $(SPARE_RESULTS)/eco_2_place.odb

# GLOBAL ROUTE AND ITS JUDGEMENT
$(eval $(call spare_stamp,grt,$(SPARE_RESULTS)/eco_2_place.odb $(SPARE_LAYOUT)/nets_touched.txt flow/eco_global_route.tcl))

$(SPARE_RESULTS)/eco_3_grt.odb: $(SPARE_STAMPS)/grt.sum
	$(SPARE_RUN)$(abspath flow/eco_global_route.tcl) RUN_LOG_NAME_STEM=spare_2_grt

SPARE_TIMING := $(SPARE_LAYOUT)/timing

# $(call spare_timing,ODB,PARASITICS,OUT): eco_timing with the spare variant's logs
define spare_timing
mkdir -p $(dir $(3))
for mode in func shift; do \
    sdc=$(FLOW_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
    ECO_TIMING_ODB=$(1) ECO_TIMING_PARASITICS=$(2) ECO_TIMING_SDC=$$sdc ECO_TIMING_MODE=$$mode \
        ECO_TIMING_OUT=$(abspath $(basename $(3)))_$$mode.txt \
        $(SPARE_RUN)$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=spare_timing_$(notdir $(basename $(3)))_$$mode \
        > /dev/null || exit 1; \
done
cat $(basename $(3))_func.txt $(basename $(3))_shift.txt > $(3)
endef

$(SPARE_TIMING)/base_grt.txt: $(SPARE_START) flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call spare_timing,$(abspath $(SPARE_START)),global_route,$@)

$(SPARE_TIMING)/spare_grt.txt: $(SPARE_RESULTS)/eco_3_grt.odb flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call spare_timing,$<,global_route,$@)

# The 1.1 layout's own congestion report is the base: its global route was
# not rerun, so the base is the released one's.
$(SPARE_LAYOUT)/judge_grt.txt: $(SPARE_TIMING)/base_grt.txt $(SPARE_TIMING)/spare_grt.txt scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py judge --base $(SPARE_TIMING)/base_grt.txt --eco $(SPARE_TIMING)/spare_grt.txt \
	    --base-congestion $(ECO_REPORTS)/eco_3_congestion.rpt --eco-congestion $(SPARE_REPORTS)/eco_3_congestion.rpt --out $@.new
	mv $@.new $@

spare-grt: $(SPARE_LAYOUT)/judge_grt.txt

# DETAILED ROUTE
$(eval $(call spare_stamp,route,$(SPARE_RESULTS)/eco_3_grt.odb flow/eco_detail_route.tcl))

$(SPARE_RESULTS)/eco_4_route.odb: $(SPARE_STAMPS)/route.sum $(SPARE_LAYOUT)/judge_grt.txt
	$(SPARE_RUN)$(abspath flow/eco_detail_route.tcl) RUN_LOG_NAME_STEM=spare_3_route
	@$(call route_clean,$(SPARE_REPORTS)/eco_4_route_drc.rpt)

# FILL AND FINAL VIEWS
$(eval $(call spare_stamp,fill,$(SPARE_RESULTS)/eco_4_route.odb flow/spare_fill.tcl $(ECO_RESULTS)/6_final.sdc))

$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_STAMPS)/fill.sum
	$(SPARE_RUN)$(abspath flow/spare_fill.tcl) RUN_LOG_NAME_STEM=spare_4_fill
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_final.sdc

$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds &: $(SPARE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_report do-gds

SPARE_VIEWS := $(addprefix $(SPARE_LAYOUT)/rha.,def gds v spef sdc)

$(SPARE_VIEWS) &: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds
	for view in def gds v spef sdc; do cp $(SPARE_RESULTS)/6_final.$$view $(SPARE_LAYOUT)/rha.$$view; done

$(SPARE_LAYOUT)/rha.png: $(SPARE_LAYOUT)/rha.def flow/spare_image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(abspath $(SPARE_RESULTS)/6_final.def) IMAGE_FILE=$(abspath $@) \
	    $(SPARE_RUN)$(abspath flow/spare_image.tcl) RUN_LOG_NAME_STEM=spare_5_image OPENROAD_EXE=$(PICTURE_EXE) OR_ARGS=-gui

# REPORT
$(SPARE_TIMING)/base_final.txt: $(SPARE_START) flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call spare_timing,$(abspath $(SPARE_START)),extracted,$@)

$(SPARE_TIMING)/spare_final.txt: $(SPARE_LAYOUT)/rha.def flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call spare_timing,$(abspath $(SPARE_RESULTS)/6_final.odb),extracted,$@)

spare-layout: $(SPARE_VIEWS) $(SPARE_LAYOUT)/rha.png

spare-layout-all: spare-layout $(SPARE_TIMING)/spare_final.txt $(SPARE_TIMING)/base_final.txt
