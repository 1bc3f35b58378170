# RELEASE 1.3 METAL-ONLY FIX
# The fix starts from the release 1.2 layout. A scratch session on its DEF
# connects the planned spares and routes only the touched nets, with every
# other net held as fixed metal and the router kept to the planned layers.
# The touched nets' wiring is spliced into the 1.2 DEF, which is otherwise
# kept as it is, and the flow's final report and GDS merge run on the result
# in the flow's variant 'metal'.
METAL_VARIANT := metal
METAL_LAYOUT  := $(METAL_DIR)/layout
METAL_STAMPS  := $(METAL_LAYOUT)/inputs
METAL_RESULTS := $(FLOW_BUILD)/results/asap7/rha/$(METAL_VARIANT)
METAL_REPORTS := $(FLOW_BUILD)/reports/asap7/rha/$(METAL_VARIANT)
METAL_START   := $(FLOW_BUILD)/results/asap7/rha/spare/6_final.def
METAL_PLAN    := flow/metal.toml
METAL_PLAN_TCL := $(METAL_LAYOUT)/plan.tcl
METAL_ROUTE   := $(METAL_LAYOUT)/route

METAL_THREADS := 4
METAL_RUN = FLOW_SDC_PATH=$(abspath $(FLOW_SDC)) $(ORFS) run FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(METAL_THREADS) RUN_SCRIPT=

.PHONY: metal-route metal-layout metal-layout-all

define metal_stamp
$(METAL_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(METAL_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "metal stage $(1): inputs changed"; fi
endef

# PLAN
$(METAL_PLAN_TCL): $(METAL_PLAN) scripts/metal_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/metal_plan.py --plan $(METAL_PLAN) --tcl $@.new
	mv $@.new $@

# ROUTE
$(eval $(call metal_stamp,route,$(METAL_START) $(METAL_PLAN_TCL) flow/metal_edit.tcl flow/metal_route.tcl $(FLOW_SDC)))

$(METAL_ROUTE)/routed.def: $(METAL_STAMPS)/route.sum
	rm -rf $(METAL_ROUTE) && mkdir -p $(METAL_ROUTE)
	METAL_START_DEF=$(abspath $(METAL_START)) METAL_PLAN_TCL=$(abspath $(METAL_PLAN_TCL)) \
	    METAL_EDIT_TCL=$(abspath flow/metal_edit.tcl) METAL_OUT_DIR=$(abspath $(METAL_ROUTE)) \
	    $(METAL_RUN)$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=metal_1_route
	@$(call route_clean,$(METAL_ROUTE)/route_drc.rpt)

metal-route: $(METAL_ROUTE)/routed.def

# SPLICE
$(METAL_ROUTE)/spliced.def: $(METAL_ROUTE)/routed.def scripts/metal_splice.py
	$(PYTHON) scripts/metal_splice.py --start $(METAL_START) --routed $< \
	    --nets $(METAL_ROUTE)/nets_touched.txt --out $@.new
	mv $@.new $@

# FINAL VIEWS
$(eval $(call metal_stamp,load,$(METAL_ROUTE)/spliced.def flow/metal_load.tcl))

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_STAMPS)/load.sum
	METAL_SPLICED_DEF=$(abspath $(METAL_ROUTE)/spliced.def) \
	    $(METAL_RUN)$(abspath flow/metal_load.tcl) RUN_LOG_NAME_STEM=metal_2_load
	cp $(FLOW_BUILD)/results/asap7/rha/spare/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(FLOW_BUILD)/results/asap7/rha/spare/6_final.sdc $(METAL_RESULTS)/6_final.sdc

$(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds &: $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds

METAL_VIEWS := $(addprefix $(METAL_LAYOUT)/rha.,def gds v spef sdc)

$(METAL_VIEWS) &: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds
	for view in def gds v spef sdc; do cp $(METAL_RESULTS)/6_final.$$view $(METAL_LAYOUT)/rha.$$view; done

metal-layout: $(METAL_VIEWS)

# PICTURE
$(METAL_LAYOUT)/rha.png: $(METAL_LAYOUT)/rha.def flow/metal_image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(abspath $(METAL_RESULTS)/6_final.def) IMAGE_FILE=$(abspath $@) \
	    METAL_NETS=$(abspath $(METAL_ROUTE)/nets_touched.txt) \
	    $(METAL_RUN)$(abspath flow/metal_image.tcl) RUN_LOG_NAME_STEM=metal_3_image OPENROAD_EXE=$(PICTURE_EXE) OR_ARGS=-gui

# REPORTS
# Planned against routed length of every new connection, the slack of the
# paths through the new muxes at SS and FF, one corner a session, and the
# masks that differ from release 1.2.
METAL_REPORTS_DIR := $(METAL_LAYOUT)/reports
METAL_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_MASKS = $(shell $(PYTHON) -c 'import tomllib; print(",".join(tomllib.load(open("$(METAL_PLAN)", "rb"))["changed_layers"]))')

$(METAL_REPORTS_DIR)/lengths.txt: $(METAL_LAYOUT)/rha.def scripts/metal_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/metal_report.py --connections $(METAL_ROUTE)/connections.txt --start $(METAL_START) \
	    --final $(METAL_LAYOUT)/rha.def --spares $(SPARE_PLAN) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(METAL_REPORTS_DIR)/paths.txt: $(METAL_LAYOUT)/rha.def scripts/metal_paths.tcl
	@mkdir -p $(@D)
	@for corner in slow fast; do \
	    LAYOUT=$(METAL_LAYOUT)/rha.def SPEF=$(METAL_LAYOUT)/rha.spef CORNER=$$corner timeout 1800 $(OPENROAD_EXE) -no_init \
	        -no_splash -threads $(CHECK_THREADS) -exit scripts/metal_paths.tcl > $(@D)/paths_$$corner.log 2>&1 \
	        || { grep '^FAIL' $(@D)/paths_$$corner.log || tail -n 5 $(@D)/paths_$$corner.log; exit 1; }; \
	done
	grep -h '^field' $(@D)/paths_slow.log $(@D)/paths_fast.log > $@

# The GDS comparison must show only the planned masks, and must refuse the
# release 1.1 and 1.2 pair, whose spare cells change every base layer.
metal-masks: $(METAL_LAYOUT)/rha.gds
	@mkdir -p $(METAL_REPORTS_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(SPARE_LAYOUT)/rha.gds $(METAL_LAYOUT)/rha.gds --names $(METAL_LYP) \
	    --allowed $(METAL_MASKS) > $(METAL_REPORTS_DIR)/masks.txt 2>&1; status=$$?; cat $(METAL_REPORTS_DIR)/masks.txt; exit $$status

metal-masks-bad:
	$(call expect_failure,gds_layers,$(KLAYOUT_PYTHON) scripts/gds_layers.py $(ECO_LAYOUT)/rha.gds $(SPARE_LAYOUT)/rha.gds \
	    --names $(METAL_LYP) --allowed $(METAL_MASKS),tests/cases/gds_layers/expected)

metal-report: $(METAL_REPORTS_DIR)/lengths.txt $(METAL_REPORTS_DIR)/paths.txt metal-masks
	@cat $(METAL_REPORTS_DIR)/lengths.txt $(METAL_REPORTS_DIR)/paths.txt

metal-layout-all: metal-layout $(METAL_LAYOUT)/rha.png metal-report

.PHONY: metal-masks metal-masks-bad metal-report
