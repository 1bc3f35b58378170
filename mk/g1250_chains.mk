# RELEASE 2.1: THE 1.25 GHZ GRADE WITH BALANCED SCAN CHAINS
# Release 2.0's synthesized netlist, read as it is, laid out again with the
# twelve chains balanced across the clock trees. The layout, its views and its
# checks have folders of their own, and nothing here writes where release 2.0
# or a 1.x configuration reads.
CHAINS_DIR      := build/g1250_chains
CHAINS_FLOW     := $(CHAINS_DIR)/flow
CHAINS_RESULTS  := $(CHAINS_FLOW)/results/asap7/rha/base
CHAINS_REPORTS  := $(CHAINS_FLOW)/reports/asap7/rha/base
CHAINS_LOGS     := $(CHAINS_FLOW)/logs/asap7/rha/base
CHAINS_HANDOFF  := $(abspath build/handoff_1250_chains)
CHAINS_SDC      := constraints/rha_1250_chains_func.sdc
CHAINS_NETLIST  := $(CHAINS_DIR)/synth/rha.v
CHAINS_SPARE_TCL := $(CHAINS_FLOW)/spares/plan.tcl
CONFIG_CHAINS   := signoff/rha_1250_chains.toml
CHAINS_FLOW_VARS = FLOW_BUILD=$(abspath $(CHAINS_FLOW)) CONFIG=$(abspath flow/config_1250_chains.mk) \
                   CONFIG_FILES="$(abspath flow/config.mk flow/config_1250.mk flow/config_1250_chains.mk)" \
                   OUTLINE_TCL=$(abspath flow/outline_1250.tcl) MACROS_TCL=$(abspath flow/macros_1250.tcl) \
                   LEGAL_FILES="$(abspath flow/lockup_place.tcl flow/spare_reach.tcl flow/spares_1250.tcl flow/release_regions.tcl flow/connect_supplies.tcl $(CHAINS_SPARE_TCL))" \
                   STITCH_FILES="$(abspath flow/scan_stitch.tcl flow/scan_stitch_chains.tcl flow/port_buffers.tcl)" \
                   GLOBAL_PLACE_FILES="$(abspath flow/sram_row_top.tcl flow/sram_row_release.tcl)" \
                   NETLIST=$(abspath $(CHAINS_NETLIST)) FLOW_SYNTH_SDC=$(abspath $(G1250_SDC)) \
                   FLOW_SDC=$(abspath $(CHAINS_SDC)) SHIFT_SDC=$(abspath $(G1250_SHIFT_SDC)) HANDOFF=$(CHAINS_HANDOFF) \
                   VIEW_SDC_DIR=$(abspath $(CHAINS_FLOW)/views) ROUTE_LAST_ECO=$(abspath flow/eco_crossings.tcl) \
                   GRT_GATE=$(abspath flow/grt_overflow.tcl) \
                   HANDOFF_SOURCE_SDC_func=$(CHAINS_SDC)

.PHONY: chains-placed chains-cts chains-grt chains-layout chains-handoff chains-paths

$(CHAINS_SPARE_TCL): $(G1250_SPARE_PLAN) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --plan $(G1250_SPARE_PLAN) --tcl $@.new
	mv $@.new $@

# NETLIST
# Release 2.0's synthesized netlist, copied byte for byte. Scan is inserted
# at layout, so nothing in it changes.
$(CHAINS_NETLIST): $(G1250_SYNTH_NETLIST)
	@mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else cp $< $@; fi

# LAYOUT
chains-placed: $(CHAINS_NETLIST) $(CHAINS_SPARE_TCL)
	$(MAKE) --no-print-directory flow-placed flow-report $(CHAINS_FLOW_VARS)

chains-cts: chains-placed
	$(MAKE) --no-print-directory flow-cts $(CHAINS_FLOW_VARS)

chains-grt: chains-cts
	$(MAKE) --no-print-directory flow-grt $(CHAINS_FLOW_VARS)

chains-layout: chains-grt
	$(MAKE) --no-print-directory flow-final $(CHAINS_FLOW_VARS)

chains-handoff: chains-layout
	$(MAKE) --no-print-directory flow-handoff $(CHAINS_FLOW_VARS)

# PATHS BY CLASS
CHAINS_PATHS_PLACED := $(CHAINS_FLOW)/paths_placed.txt
CHAINS_PATHS_FINAL  := $(CHAINS_FLOW)/paths_final.txt

$(CHAINS_PATHS_PLACED): $(CHAINS_RESULTS)/3_place.odb flow/path_classes.tcl
	PATH_STAGE=placed PATH_CLASSES_OUT=$(abspath $@) $(MAKE) --no-print-directory flow-run-script \
	    FLOW_SCRIPT=$(abspath flow/path_classes.tcl) FLOW_LOG_STEM=3_9_path_classes $(CHAINS_FLOW_VARS)

$(CHAINS_PATHS_FINAL): $(CHAINS_RESULTS)/6_final.def flow/path_classes.tcl
	PATH_STAGE=final PATH_CLASSES_OUT=$(abspath $@) $(MAKE) --no-print-directory flow-run-script \
	    FLOW_SCRIPT=$(abspath flow/path_classes.tcl) FLOW_LOG_STEM=6_3_path_classes $(CHAINS_FLOW_VARS)

chains-paths: $(CHAINS_PATHS_PLACED) $(CHAINS_PATHS_FINAL)
	@cat $^

# EQUIVALENCE
# The grade's synthesized netlist and the placed netlists of releases 2.0 and
# 2.1 against the grade's RTL. They share the synthesis folder's reference, so
# the three jobs run one after another, each in a folder of its own.
GRADE_EQUIV_VARS = SYNTH_DIR=$(G1250_DIR)/synth RTL_FILES="$(G1250_RTL_FILES)" FUNC_SDC=$(G1250_SDC)

.PHONY: grade-equiv

grade-equiv: $(G1250_DESIGN) $(G1250_FLOW)/placed.def $(CHAINS_FLOW)/placed.def
	$(MAKE) --no-print-directory $(abspath $(G1250_FLOW))/placed.v $(G1250_FLOW_VARS)
	$(MAKE) --no-print-directory $(abspath $(CHAINS_FLOW))/placed.v $(CHAINS_FLOW_VARS)
	$(MAKE) --no-print-directory equiv-synth $(GRADE_EQUIV_VARS)
	$(MAKE) --no-print-directory equiv-placed $(GRADE_EQUIV_VARS) PLACED_NETLIST=$(abspath $(G1250_FLOW))/placed.v \
	    EQUIV_PLACED_DIR=$(G1250_DIR)/equiv-placed
	$(MAKE) --no-print-directory equiv-placed $(GRADE_EQUIV_VARS) PLACED_NETLIST=$(abspath $(CHAINS_FLOW))/placed.v \
	    EQUIV_PLACED_DIR=$(CHAINS_DIR)/equiv-placed
