FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow
FLOW_CORES  ?= 4
PICTURE_EXE ?= openroad
NETLIST     ?= $(or $(SYNTH_NETLIST),build/synth/rha.v)
FLOW_SDC    ?= $(PROJECT_DIR)/constraints/rha_func.sdc
SHIFT_SDC   ?= $(PROJECT_DIR)/constraints/rha_shift.sdc

RESULTS := $(FLOW_BUILD)/results/asap7/rha/base
REPORTS := $(FLOW_BUILD)/reports/asap7/rha/base
LOGS    := $(FLOW_BUILD)/logs/asap7/rha/base
INPUTS  := $(FLOW_BUILD)/inputs
CONFIG  := $(FLOW_DIR)/config.mk
# A grade's layout names its own config and the scripts that differ from the
# base grade's on make's command line (mk/g1250.mk).
CONFIG_FILES ?= $(CONFIG)
OUTLINE_TCL  ?= $(FLOW_DIR)/floorplan.tcl
MACROS_TCL   ?= $(FLOW_DIR)/macros.tcl
LEGAL_FILES  ?= $(FLOW_DIR)/release_regions.tcl $(FLOW_DIR)/connect_supplies.tcl
# A last ECO script on the routed database, after the functional and shift rounds.
ROUTE_LAST_ECO ?=
# A check of the global route that must pass before detailed routing starts.
GRT_GATE ?=
# The stitch hook and what it sources, a hook before global placement, and
# the SDC that the netlist was synthesized with, where a layout adds to it.
STITCH_FILES   ?= $(FLOW_DIR)/scan_stitch.tcl
GLOBAL_PLACE_FILES ?=
FLOW_SYNTH_SDC ?= $(FLOW_SDC)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC)

RUN_SCRIPT = $(ORFS) run RUN_SCRIPT=

.PHONY: flow-run-script flow-place flow-floorplan flow-placed flow-cts flow-grt flow-route flow-final flow-handoff flow-ir flow-report flow-check flow-check-bad flow-placed-bad flow-route-bad flow-clean FORCE
FORCE:

# CONTENT STAMPS
# A stage reruns only when the text of its inputs changes. Each stamp holds
# the checksums of the stage's files and the config sections that it reads,
# and is rewritten only when that text differs, so make's time order follows
# content.
section = $(shell awk 'FNR == 1 {keep = 0} /^\# [A-Z][A-Z ]+$$/ {keep = index(" $(1) ", " " substr($$0, 3) " ")} keep' $(CONFIG_FILES))
common  = DESIGN LIBRARIES

define stamp
$(INPUTS)/$(1).sum: $(2) FORCE
	@mkdir -p $(INPUTS)
	@{ sha256sum $(2); printf '%s\n' "$$$$SETTINGS"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
$(INPUTS)/$(1).sum: export SETTINGS = $$(call section,$(common) $(3))
endef

# STAGES
$(eval $(call stamp,synth,$(NETLIST) $(FLOW_SYNTH_SDC),))
$(eval $(call stamp,outline,$(RESULTS)/1_synth.odb $(OUTLINE_TCL),))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOW_BUILD)/outline/core_area $(FLOW_BUILD)/outline/die_area $(FLOW_DIR)/scan_swap.tcl,FLOORPLAN))
$(eval $(call stamp,macros,$(RESULTS)/2_1_floorplan.odb $(MACROS_TCL),MACROS))
$(eval $(call stamp,taps,$(RESULTS)/2_2_floorplan_macro.odb,MACROS))
$(eval $(call stamp,pdn,$(RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/post_pdn.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/clock_roots.tcl $(FLOW_DIR)/lane_regions.tcl $(FLOW_DIR)/power_feeds.tcl,POWER GRID AND PINS))
$(eval $(call stamp,stitch,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(STITCH_FILES),PLACEMENT))
$(eval $(call stamp,global,$(RESULTS)/3_2_place_iop.odb $(RESULTS)/2_floorplan.sdc $(GLOBAL_PLACE_FILES),PLACEMENT))
$(eval $(call stamp,resize,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc,PLACEMENT))
$(eval $(call stamp,legal,$(RESULTS)/3_4_place_resized.odb $(RESULTS)/2_floorplan.sdc $(LEGAL_FILES),PLACEMENT))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_DIR)/clock_tree_pre.tcl $(FLOW_DIR)/clock_tree_post.tcl $(FLOW_DIR)/scan_clock.tcl $(FLOW_DIR)/scan_branches.tcl $(wildcard $(PROJECT_DIR)/tools/hooks/clock_tree.tcl $(PROJECT_DIR)/tools/hooks/scan_clock.tcl $(PROJECT_DIR)/tools/hooks/repair.tcl),CLOCK TREE))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_DIR)/global_route_post.tcl $(wildcard $(PROJECT_DIR)/tools/hooks/repair.tcl),GLOBAL ROUTE))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/scan_branches.tcl $(wildcard $(PROJECT_DIR)/tools/hooks/repair.tcl) $(ROUTE_LAST_ECO) $(GRT_GATE),ECO ROUNDS))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,))
$(eval $(call stamp,placed,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_SDC) $(FLOW_DIR)/placed_checks.tcl,))

$(RESULTS)/1_synth.odb: $(INPUTS)/synth.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_BUILD)/outline/core_area $(FLOW_BUILD)/outline/die_area &: $(INPUTS)/outline.sum
	mkdir -p $(FLOW_BUILD)/outline
	OUTLINE_DIR=$(FLOW_BUILD)/outline $(RUN_SCRIPT)$(OUTLINE_TCL) RUN_LOG_NAME_STEM=2_0_outline

$(RESULTS)/2_1_floorplan.odb: $(INPUTS)/floorplan.sum
	$(ORFS) do-2_1_floorplan do-2_floorplan.sdc

$(RESULTS)/2_2_floorplan_macro.odb: $(INPUTS)/macros.sum
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(INPUTS)/taps.sum
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(INPUTS)/pdn.sum
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan

$(RESULTS)/3_2_place_iop.odb: $(INPUTS)/stitch.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(INPUTS)/global.sum
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(INPUTS)/resize.sum
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(INPUTS)/legal.sum
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_BUILD)/placed.def: $(INPUTS)/placed.sum
	PLACED_DEF=$@ $(RUN_SCRIPT)$(FLOW_DIR)/placed_checks.tcl RUN_LOG_NAME_STEM=3_6_placed_checks

$(FLOW_BUILD)/placed_timing.rpt: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/report_placed.tcl
	$(RUN_SCRIPT)$(FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed
	cp $(REPORTS)/placed_timing.rpt $@

$(FLOW_BUILD)/routed_ir.log: $(RESULTS)/5_1_grt.odb $(FLOW_DIR)/report_ir.tcl
	$(RUN_SCRIPT)$(FLOW_DIR)/report_ir.tcl RUN_LOG_NAME_STEM=5_5_report_ir
	cp $(LOGS)/5_5_report_ir.log $@

# The router draws no picture, so OpenROAD draws the placed DEF.
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/placement_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< IMAGE_FILE=$@ \
		$(RUN_SCRIPT)$(FLOW_DIR)/placement_image.tcl RUN_LOG_NAME_STEM=3_8_image OPENROAD_EXE=$(PICTURE_EXE)

# The trees are built and timed in the functional mode, then the scan clock's
# branches are built and shift hold is repaired in a session with the shift SDC.
$(RESULTS)/4_cts.odb: $(INPUTS)/cts.sum
	$(ORFS) do-4_1_cts
	SHIFT_SDC_FILE=$(SHIFT_SDC) $(RUN_SCRIPT)$(FLOW_DIR)/scan_clock.tcl RUN_LOG_NAME_STEM=4_2_scan_clock
	cp $(RESULTS)/4_2_scan_clock.odb $@

$(RESULTS)/5_1_grt.odb: $(INPUTS)/grt.sum
	$(ORFS) do-5_1_grt

# The router must leave no violation, and an ECO round on the extracted
# wires mends what still fails in each mode. $(call route_clean,REPORT)
# fails on a router report that holds a violation, or on none at all.
route_clean = test -f $(1) || { echo "detailed route: no report $(1)"; exit 1; }; \
	if grep -q "violation type" $(1); then echo "detailed route: $$(grep -c 'violation type' $(1)) violations left in $(1)"; exit 1; fi

$(RESULTS)/5_route.odb: $(INPUTS)/route.sum
	$(if $(GRT_GATE),GRT_CHECK_DB=$(RESULTS)/5_1_grt.odb $(RUN_SCRIPT)$(GRT_GATE) RUN_LOG_NAME_STEM=5_1_grt_gate)
	$(ORFS) do-5_2_route
	@$(call route_clean,$(REPORTS)/5_route_drc.rpt)
	$(ORFS) do-5_3_fillcell
	ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_func.odb ECO_SDC=$(FLOW_SDC) ECO_ROUND=func \
		$(RUN_SCRIPT)$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func
	ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_5_eco_shift.odb ECO_SDC=$(SHIFT_SDC) ECO_ROUND=shift \
		$(RUN_SCRIPT)$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_shift
	$(if $(ROUTE_LAST_ECO),ECO_INPUT=5_5_eco_shift.odb ECO_OUTPUT=5_6_eco_last.odb ECO_SDC=$(SHIFT_SDC) \
		$(RUN_SCRIPT)$(ROUTE_LAST_ECO) RUN_LOG_NAME_STEM=5_6_eco_last)
	cp $(RESULTS)/$(if $(ROUTE_LAST_ECO),5_6_eco_last,5_5_eco_shift).odb $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

$(RESULTS)/6_final.def: $(INPUTS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# The router draws no picture, so OpenROAD draws the routed DEF.
$(FLOW_BUILD)/routed.png: $(RESULTS)/6_final.def $(FLOW_DIR)/routed_image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$< IMAGE_FILE=$@ \
		$(RUN_SCRIPT)$(FLOW_DIR)/routed_image.tcl RUN_LOG_NAME_STEM=6_2_image OPENROAD_EXE=$(PICTURE_EXE)

$(FLOW_BUILD)/routed_timing.rpt: $(RESULTS)/5_1_grt.odb $(FLOW_DIR)/report_routed.tcl
	$(RUN_SCRIPT)$(FLOW_DIR)/report_routed.tcl RUN_LOG_NAME_STEM=5_4_report_routed
	cp $(REPORTS)/routed_timing.rpt $@

# HAND-OFF VIEWS
# GDS, netlist and SPEF are copies of the final stage's files. The hand-off SDC
# of each mode is written from the final layout with its reference pins spelled
# out (rules in mk/handoff_sdc.mk). Each timing model is written in a session of
# its own, with one corner's libraries and a copy of its mode's SDC without
# set_driving_cell. The shift models are there because the chip times scan
# through the block. The abstract comes with the first model.
# Another layout's views are written from the folder of its 6_final files
# (HANDOFF_RESULTS) into a hand-off folder of its own (HANDOFF).
HANDOFF ?= $(PROJECT_DIR)/build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
VIEW_LOGS ?= $(LOGS)
VIEW_SDC_DIR ?= $(FLOW_BUILD)/views
VIEW_MODELS := func_slow func_typical func_fast shift_slow shift_fast
VIEW_LIBS := $(foreach view,$(VIEW_MODELS),$(HANDOFF)/rha_$(view).lib)

$(VIEW_SDC_DIR)/rha_func_views.sdc: $(FLOW_SDC)
$(VIEW_SDC_DIR)/rha_shift_views.sdc: $(SHIFT_SDC)
$(VIEW_SDC_DIR)/rha_func_views.sdc $(VIEW_SDC_DIR)/rha_shift_views.sdc:
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# $(call write_view,MODE,CORNER)
write_view = mkdir -p $(HANDOFF) && VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(abspath $(VIEW_SDC_DIR)/rha_$(1)_views.sdc) \
	VIEW_DIR=$(abspath $(HANDOFF)) $(RUN_SCRIPT)$(FLOW_DIR)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_$(2) \
	LOG_DIR=$(abspath $(VIEW_LOGS)) RESULTS_DIR=$(abspath $(HANDOFF_RESULTS))

$(HANDOFF)/rha_func_slow.lib $(HANDOFF)/rha.lef &: $(HANDOFF_RESULTS)/6_final.def $(VIEW_SDC_DIR)/rha_func_views.sdc $(FLOW_DIR)/write_views.tcl
	$(call write_view,func,slow)

$(HANDOFF)/rha_func_%.lib: $(HANDOFF_RESULTS)/6_final.def $(VIEW_SDC_DIR)/rha_func_views.sdc $(FLOW_DIR)/write_views.tcl
	$(call write_view,func,$*)

$(HANDOFF)/rha_shift_%.lib: $(HANDOFF_RESULTS)/6_final.def $(VIEW_SDC_DIR)/rha_shift_views.sdc $(FLOW_DIR)/write_views.tcl
	$(call write_view,shift,$*)

$(HANDOFF)/rha.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/rha.lef $(VIEW_LIBS) $(HANDOFF)/rha_func.sdc $(HANDOFF)/rha_shift.sdc
	cp $(HANDOFF_RESULTS)/6_final.gds $@
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/rha.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/rha.spef

# TARGETS
flow-floorplan: $(RESULTS)/2_floorplan.odb

flow-place: $(RESULTS)/3_place.odb

flow-placed: $(FLOW_BUILD)/placed.def

flow-cts: $(RESULTS)/4_cts.odb

flow-grt: $(RESULTS)/5_1_grt.odb $(FLOW_BUILD)/routed_timing.rpt

flow-route: $(RESULTS)/5_route.odb

flow-final: $(RESULTS)/6_final.gds $(FLOW_BUILD)/routed.png

flow-handoff: $(HANDOFF)/rha.gds

flow-ir: $(FLOW_BUILD)/routed_ir.log

flow-report: $(FLOW_BUILD)/placed_timing.rpt $(FLOW_BUILD)/placed.png

flow-check: $(FLOW_BUILD)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def \
		--netlist $(NETLIST) --config $(CONFIG) --platform $(FLOW_HOME)/platforms/asap7

# The checker must reject the faulty floorplan in tests/cases, with every
# check that the case breaks on purpose.
BAD_CASE := $(PROJECT_DIR)/tests/cases/floorplan_bad
flow-check-bad:
	@mkdir -p $(FLOW_BUILD)
	@python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(BAD_CASE).def --netlist $(BAD_CASE).v \
		--config $(BAD_CASE).mk --platform $(FLOW_HOME)/platforms/asap7 > $(FLOW_BUILD)/floorplan_bad.out; \
		status=$$?; cat $(FLOW_BUILD)/floorplan_bad.out; \
		if [ $$status -ne 1 ]; then echo "flow-check-bad: the faulty floorplan was accepted"; exit 1; fi
	@while read -r check; do \
		grep -q "^FAIL $$check:" $(FLOW_BUILD)/floorplan_bad.out \
			|| { echo "flow-check-bad: the check '$$check' let the faulty floorplan pass"; exit 1; }; \
	done < $(BAD_CASE).expected
	@echo "flow-check-bad: every planted fault was found"

# The placed checks must stop a design with a turned macro, an open supply
# pin, an output without a delay and an SDC line that names nothing.
FAULTY := $(FLOW_BUILD)/results/asap7/rha/faulty
flow-placed-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(FAULTY)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FAULTY)/
	$(RUN_SCRIPT)$(PROJECT_DIR)/tests/cases/placed_faults.tcl FLOW_VARIANT=faulty RUN_LOG_NAME_STEM=faults
	@if PLACED_DEF=$(FAULTY)/placed.def $(RUN_SCRIPT)$(FLOW_DIR)/placed_checks.tcl FLOW_VARIANT=faulty \
		SDC_FILE=$(PROJECT_DIR)/tests/cases/placed_bad.sdc RUN_LOG_NAME_STEM=placed_checks > $(FAULTY)/checks.out 2>&1; \
		then echo "flow-placed-bad: the faulty design passed"; exit 1; fi
	@for message in "unconstrained endpoints" "SDC lines match nothing" "is turned R90" "supply pins unconnected"; do \
		grep -q "FAIL .*$$message" $(FAULTY)/checks.out \
			|| { echo "flow-placed-bad: no failure for '$$message'"; exit 1; }; \
	done
	@grep "^FAIL" $(FAULTY)/checks.out
	@echo "flow-placed-bad: every planted fault was found"

# The route check must stop a router report with one violation in it.
BAD_ROUTE := $(PROJECT_DIR)/tests/cases/route_drc_bad.rpt
flow-route-bad:
	@if ( $(call route_clean,$(BAD_ROUTE)) ); then echo "flow-route-bad: the faulty report passed"; exit 1; fi
	@test -f $(BAD_ROUTE) || { echo "flow-route-bad: $(BAD_ROUTE) is missing"; exit 1; }
	@echo "flow-route-bad: the planted violation was found"

# One script of the caller's in the flow's environment: make flow-run-script FLOW_SCRIPT=FILE FLOW_LOG_STEM=NAME
flow-run-script:
	@test -n "$(FLOW_SCRIPT)" -a -n "$(FLOW_LOG_STEM)" || { echo "flow-run-script: give FLOW_SCRIPT and FLOW_LOG_STEM"; exit 1; }
	$(RUN_SCRIPT)$(FLOW_SCRIPT) RUN_LOG_NAME_STEM=$(FLOW_LOG_STEM)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
		$(FLOW_BUILD)/outline $(INPUTS) $(FLOW_BUILD)/placed.def
