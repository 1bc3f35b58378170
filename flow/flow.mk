FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow
FLOW_CORES  ?= 4
PICTURE_EXE ?= openroad
NETLIST     ?= $(or $(SYNTH_NETLIST),build/synth/rha.v)
FLOW_SDC    ?= $(PROJECT_DIR)/constraints/rha_func.sdc

RESULTS := $(FLOW_BUILD)/results/asap7/rha/base
REPORTS := $(FLOW_BUILD)/reports/asap7/rha/base
LOGS    := $(FLOW_BUILD)/logs/asap7/rha/base
INPUTS  := $(FLOW_BUILD)/inputs
CONFIG  := $(FLOW_DIR)/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC)

RUN_SCRIPT = $(ORFS) run RUN_SCRIPT=

.PHONY: flow-place flow-floorplan flow-placed flow-cts flow-grt flow-ir flow-report flow-check flow-check-bad flow-placed-bad flow-clean FORCE
FORCE:

# CONTENT STAMPS
# A stage reruns only when the text of its inputs changes. Each stamp holds
# the checksums of the stage's files and the config sections that it reads,
# and is rewritten only when that text differs, so make's time order follows
# content.
section = $(shell awk '/^\# [A-Z][A-Z ]+$$/ {keep = index(" $(1) ", " " substr($$0, 3) " ")} keep' $(CONFIG))
common  = DESIGN LIBRARIES

define stamp
$(INPUTS)/$(1).sum: $(2) FORCE
	@mkdir -p $(INPUTS)
	@{ sha256sum $(2); printf '%s\n' "$$$$SETTINGS"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
$(INPUTS)/$(1).sum: export SETTINGS = $$(call section,$(common) $(3))
endef

# STAGES
$(eval $(call stamp,synth,$(NETLIST) $(FLOW_SDC),))
$(eval $(call stamp,outline,$(RESULTS)/1_synth.odb $(FLOW_DIR)/floorplan.tcl,))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOW_BUILD)/outline/core_area $(FLOW_BUILD)/outline/die_area $(FLOW_DIR)/scan_swap.tcl,FLOORPLAN))
$(eval $(call stamp,macros,$(RESULTS)/2_1_floorplan.odb $(FLOW_DIR)/macros.tcl,MACROS))
$(eval $(call stamp,taps,$(RESULTS)/2_2_floorplan_macro.odb,MACROS))
$(eval $(call stamp,pdn,$(RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/post_pdn.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/power_feeds.tcl,POWER GRID AND PINS))
$(eval $(call stamp,stitch,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_DIR)/scan_stitch.tcl,PLACEMENT))
$(eval $(call stamp,global,$(RESULTS)/3_2_place_iop.odb $(RESULTS)/2_floorplan.sdc,PLACEMENT))
$(eval $(call stamp,resize,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc,PLACEMENT))
$(eval $(call stamp,legal,$(RESULTS)/3_4_place_resized.odb $(RESULTS)/2_floorplan.sdc $(FLOW_DIR)/connect_supplies.tcl,PLACEMENT))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_SDC) $(FLOW_DIR)/clock_tree_pre.tcl $(FLOW_DIR)/clock_tree_post.tcl $(wildcard $(PROJECT_DIR)/tools/hooks/clock_tree.tcl),CLOCK TREE))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc,GLOBAL ROUTE))
$(eval $(call stamp,placed,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_SDC) $(FLOW_DIR)/placed_checks.tcl,))

$(RESULTS)/1_synth.odb: $(INPUTS)/synth.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_BUILD)/outline/core_area $(FLOW_BUILD)/outline/die_area &: $(INPUTS)/outline.sum
	mkdir -p $(FLOW_BUILD)/outline
	OUTLINE_DIR=$(FLOW_BUILD)/outline $(RUN_SCRIPT)$(FLOW_DIR)/floorplan.tcl RUN_LOG_NAME_STEM=2_0_outline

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

$(RESULTS)/4_cts.odb: $(INPUTS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(INPUTS)/grt.sum
	$(ORFS) do-5_1_grt

$(FLOW_BUILD)/routed_timing.rpt: $(RESULTS)/5_1_grt.odb $(FLOW_DIR)/report_routed.tcl
	$(RUN_SCRIPT)$(FLOW_DIR)/report_routed.tcl RUN_LOG_NAME_STEM=5_4_report_routed
	cp $(REPORTS)/routed_timing.rpt $@

# TARGETS
flow-floorplan: $(RESULTS)/2_floorplan.odb

flow-place: $(RESULTS)/3_place.odb

flow-placed: $(FLOW_BUILD)/placed.def

flow-cts: $(RESULTS)/4_cts.odb

flow-grt: $(RESULTS)/5_1_grt.odb $(FLOW_BUILD)/routed_timing.rpt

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

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
		$(FLOW_BUILD)/outline $(INPUTS) $(FLOW_BUILD)/placed.def
