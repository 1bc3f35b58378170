# RELEASE 2.0: THE 1.25 GHZ GRADE
# The grade is release 1.3's function re-implemented at clk_core 1.25 GHz and
# 625 MHz recovered clocks on the same outline and pins. Its sources are the
# release 1.3 copy (build/metal/src) with the grade's patches from eco/g1250/
# applied in a copy of their own, with their own synthesis, layout folder,
# hand-off folder and checks folder. Nothing here writes into a folder that a
# 1.x configuration reads.
G1250_DIR      := build/g1250
G1250_SRC      := $(G1250_DIR)/src
G1250_PATCHES  := $(wildcard eco/g1250/rtl.patch eco/g1250/tb.patch eco/g1250/model.patch eco/g1250/design.patch)
G1250_DESIGN   := $(G1250_SRC)/design.json
G1250_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(G1250_DESIGN)"))["files"]))')
G1250_TB_FILES  = $(G1250_SRC)/tb/rha_tb.sv
G1250_SDC      := constraints/rha_1250_func.sdc
G1250_SHIFT_SDC := constraints/rha_shift.sdc
G1250_PERIOD_NS := 0.800
CONFIG_1250    := signoff/rha_1250.toml
# mk/metal*.mk and mk/spare*.mk are read after this file, so their names are
# spelled out where make needs them at once.
G1250_BASE_DESIGN := build/metal/src/design.json
G1250_SPARE_PLAN  := flow/spares.toml
G1250_BENCH_MACROS = $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v

.PHONY: g1250-src g1250-synth g1250-bench

g1250-src: $(G1250_DESIGN)

# Each shell writes a file of its own, since the checks of several releases
# read this stamp side by side in make signoff.
$(G1250_DIR)/src.sha256: $(G1250_BASE_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_SRC)/rtl/* $(METAL_SRC)/tb/* $(METAL_SRC)/model/*.py $(METAL_DESIGN) $(G1250_PATCHES) > $@.$$$$.new && \
	    if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

# A hunk that does not apply stops the build.
$(G1250_DESIGN): $(G1250_DIR)/src.sha256
	rm -rf $(G1250_SRC) $(G1250_SRC).new
	mkdir -p $(G1250_SRC).new
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_DESIGN) $(G1250_SRC).new/
	for patch in $(G1250_PATCHES); do \
	    patch -d $(G1250_SRC).new -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "g1250-src: $$patch does not apply"; exit 1; }; \
	done
	mv $(G1250_SRC).new $(G1250_SRC)

# SYNTHESIS
# The grade's own synthesis, timed against the grade's functional SDC.
G1250_SYNTH_NETLIST := $(G1250_DIR)/synth/rha.v

g1250-synth: $(G1250_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(G1250_DIR)/synth)
$(G1250_SYNTH_NETLIST): $(G1250_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G1250_DIR)/synth RTL_FILES="$(G1250_RTL_FILES)" FUNC_SDC=$(G1250_SDC)
endif

# BENCH
# Release 1.3's bench with the grade's word and core periods (eco/g1250/tb.patch)
# on the grade's RTL, with every one of its runs.
G1250_CASES := tests/cases_1250
G1250_BENCH_VARS = METAL_TB_FILES=$(G1250_TB_FILES) METAL_BENCH_PERIOD_NS=$(G1250_PERIOD_NS) METAL_BENCH_PLUSARGS=+cases=$(G1250_CASES)

g1250-bench: $(G1250_DESIGN) $(G1250_BENCH_MACROS)
	@$(MAKE) --no-print-directory metal-bench-runs METAL_BENCH_OUT=$(G1250_DIR)/bench \
	    METAL_BENCH_SOURCES="$(G1250_RTL_FILES)" $(G1250_BENCH_VARS)

# LAYOUT
# The stock stages of flow/flow.mk in the grade's own build folder, with the
# grade's config, outline and macro scripts and the spare hook before detailed
# placement.
G1250_FLOW     := $(G1250_DIR)/flow
G1250_RESULTS  := $(G1250_FLOW)/results/asap7/rha/base
G1250_REPORTS  := $(G1250_FLOW)/reports/asap7/rha/base
G1250_LOGS     := $(G1250_FLOW)/logs/asap7/rha/base
G1250_HANDOFF  := $(abspath build/handoff_1250)
G1250_SPARE_TCL := $(G1250_FLOW)/spares/plan.tcl
G1250_FLOW_VARS = FLOW_BUILD=$(abspath $(G1250_FLOW)) CONFIG=$(abspath flow/config_1250.mk) \
                  CONFIG_FILES="$(abspath flow/config.mk flow/config_1250.mk)" \
                  OUTLINE_TCL=$(abspath flow/outline_1250.tcl) MACROS_TCL=$(abspath flow/macros_1250.tcl) \
                  LEGAL_FILES="$(abspath flow/spares_1250.tcl flow/release_regions.tcl flow/connect_supplies.tcl $(G1250_SPARE_TCL))" \
                  NETLIST=$(abspath $(G1250_SYNTH_NETLIST)) FLOW_SDC=$(abspath $(G1250_SDC)) \
                  SHIFT_SDC=$(abspath $(G1250_SHIFT_SDC)) HANDOFF=$(G1250_HANDOFF) \
                  VIEW_SDC_DIR=$(abspath $(G1250_FLOW)/views) ROUTE_LAST_ECO=$(abspath flow/eco_crossings.tcl) \
                  HANDOFF_SOURCE_SDC_func=$(G1250_SDC)

.PHONY: g1250-placed g1250-cts g1250-grt g1250-layout g1250-handoff

$(G1250_SPARE_TCL): $(G1250_SPARE_PLAN) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --plan $(G1250_SPARE_PLAN) --tcl $@.new
	mv $@.new $@

g1250-placed: $(G1250_SYNTH_NETLIST) $(G1250_SPARE_TCL)
	$(MAKE) --no-print-directory flow-placed flow-report $(G1250_FLOW_VARS)

g1250-cts: g1250-placed
	$(MAKE) --no-print-directory flow-cts $(G1250_FLOW_VARS)

g1250-grt: g1250-cts
	$(MAKE) --no-print-directory flow-grt $(G1250_FLOW_VARS)

g1250-layout: g1250-grt
	$(MAKE) --no-print-directory flow-final $(G1250_FLOW_VARS)

g1250-handoff: g1250-layout
	$(MAKE) --no-print-directory flow-handoff $(G1250_FLOW_VARS)

# PATHS BY CLASS
# The worst slack of each class of path (bank loop, SRAM, lane read mux, result
# port, Gray buses) at placement and on the final layout.
G1250_PATHS_PLACED := $(G1250_FLOW)/paths_placed.txt
G1250_PATHS_FINAL  := $(G1250_FLOW)/paths_final.txt

.PHONY: g1250-paths

$(G1250_PATHS_PLACED): $(G1250_RESULTS)/3_place.odb flow/path_classes.tcl
	PATH_STAGE=placed PATH_CLASSES_OUT=$(abspath $@) $(MAKE) --no-print-directory flow-run-script \
	    FLOW_SCRIPT=$(abspath flow/path_classes.tcl) FLOW_LOG_STEM=3_9_path_classes $(G1250_FLOW_VARS)

$(G1250_PATHS_FINAL): $(G1250_RESULTS)/6_final.def flow/path_classes.tcl
	PATH_STAGE=final PATH_CLASSES_OUT=$(abspath $@) $(MAKE) --no-print-directory flow-run-script \
	    FLOW_SCRIPT=$(abspath flow/path_classes.tcl) FLOW_LOG_STEM=6_3_path_classes $(G1250_FLOW_VARS)

g1250-paths: $(G1250_PATHS_PLACED) $(G1250_PATHS_FINAL)
	@cat $^

# LANDING CHECKS
# The grade's RTL is release 1.3's logic, with one assertion's guard changed,
# so its mutants and coverage are those of metal-ci. CI runs the grade's
# lock, design description and bench, the lane bench of a reset that ends
# before the recovered clock starts (which release 1.3's sources fail in
# Verilator), its synthesis and placement, the floorplan against release
# 1.0's placed layout with its planted fault, and sign-off's early checks on
# the placed layout.
.PHONY: g1250-ci

g1250-ci: g1250-placed flow-placed lane-late-clock lane-late-clock-verilator lane-late-clock-released
	$(SIGNOFF) run $(CONFIG_1250) --only lock,design,bench --out $(SO_BUILD)/ci_1250 -j 4
	$(MAKE) --no-print-directory g1250-floorplan g1250-floorplan-bad \
	    G1250_FLOORPLAN_DEF=$(G1250_FLOW)/placed.def G1250_FLOORPLAN_REF=$(FLOW_BUILD)/placed.def
	$(SIGNOFF) run $(CONFIG_1250) --early $(G1250_FLOW)/placed.def --out $(SO_BUILD)/early_1250
