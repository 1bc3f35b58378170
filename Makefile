# Mannheim-RHA block build. `make ci` is the landing check; `make signoff` rebuilds
# every result from a clean checkout and runs sign-off.

include flow/flow.mk
include $(sort $(wildcard mk/*.mk))

PYTHON    ?= python3
SIGNOFF   ?= signoff
CONFIG_SO := signoff/rha.toml
SO_BUILD  := build/signoff
# --record renews runs/signoff.csv (outside CI)
SIGNOFF_FLAGS ?=

.PHONY: ci test-model lint-rtl lint-rtl-bad signoff-ci eco-ci signoff-early equiv-ci model signoff clean

# LANDING CHECKS
ci: test-model lint-rtl lint-rtl-bad signoff-ci synth flow-placed equiv-ci signoff-early flow-check flow-check-bad flow-placed-bad checks-bad-ci check-xcheck check-latency unit-benches unit-blocks mutant-survivors bench-bad spare-check-bad metal-ci g1250-ci chains-ci
	@echo "ci: every landing check passed"

test-model:
	$(PYTHON) -m pytest -q tests

# A variable part-select on the left is written by Yosys as a negative-offset
# select that Verilator mis-simulates, so the RTL must not hold one.
lint-rtl:
	$(PYTHON) scripts/lint_rtl.py

lint-rtl-bad:
	@mkdir -p build
	@status=0; $(PYTHON) scripts/lint_rtl.py tests/cases/lint_rtl/variable_slice.sv > build/lint_rtl_bad.out 2>&1 || status=$$?; \
	    [ $$status -eq 1 ] || { echo "lint-rtl-bad: exit $$status, expected 1"; exit 1; }; \
	    while read -r pattern; do grep -E -q -- "$$pattern" build/lint_rtl_bad.out \
	        || { echo "lint-rtl-bad: no line matches '$$pattern'"; exit 1; }; done < tests/cases/lint_rtl/expected; \
	    echo "lint-rtl-bad: the faulty input failed as expected"

signoff-ci:
	$(SIGNOFF) run $(CONFIG_SO) --only lock,design,bench,mutants,coverage --out $(SO_BUILD)/ci -j 4

# The release 1.1 sources: the patched bench on its cases, mutants and coverage,
# the rate sweeps of both RTLs and the bench's and sweep's planted faults.
eco-ci: eco-src eco-bench-rates eco-bench-rates-released eco-bench-rates-bad eco-bench-bad eco-pause-released
	$(SIGNOFF) run $(CONFIG_ECO) --only lock,design,bench,mutants,coverage --out $(SO_BUILD)/ci_eco -j 4

# The release 1.3 sources: the collector's own bench and its planted fault, the
# patched top-level bench on the 1.2 RTL, which must fail, and the bench,
# mutants and coverage on the 1.3 RTL.
metal-ci: metal-src metal-unit metal-unit-bad metal-spare-check-bad metal-bench-released
	$(SIGNOFF) run $(CONFIG_METAL) --only lock,design,bench,mutants,coverage --out $(SO_BUILD)/ci_metal -j 4

# The placed netlist, with the scan chains stitched, for the equivalence check.
$(FLOW_BUILD)/placed.v: $(FLOW_BUILD)/placed.def flow/write_placed_netlist.tcl
	PLACED_NETLIST=$(abspath $@) $(RUN_SCRIPT)$(CURDIR)/flow/write_placed_netlist.tcl RUN_LOG_NAME_STEM=3_9_placed_netlist

equiv-ci: $(FLOW_BUILD)/placed.v
	$(MAKE) equiv-placed PLACED_NETLIST=$(abspath $(FLOW_BUILD)/placed.v)

signoff-early: flow-placed
	$(SIGNOFF) run $(CONFIG_SO) --early $(FLOW_BUILD)/placed.def --out $(SO_BUILD)/early

# SIGN-OFF (outside CI)
# Every result is rebuilt from the committed files: synthesis, the release 1.0
# layout to GDS with its ECO stage and the hand-off views, the release 1.1
# functional ECO on that database, the release 1.2 spare cells on the 1.1
# database, the release 1.3 metal-only fix on the 1.2 database, the release
# 2.0 layout of the 1.25 GHz grade and the release 2.1 layout with balanced
# chains, each with its own views. The project's checks and their planted
# faults run on all six layouts in four groups side by side. Releases that
# share a synthesis folder (1.0 and 1.3, 1.1 and 1.2) share a group, and each
# group runs its checks one after another. The sign-off runs go two at a time
# with a fixed job count each, which keeps the peak memory near that of two
# runs. The hand-off SDC checks and the size tables compare with the sign-off
# runs' figures, so they come after them. Only the lines that start sub-makes
# carry $(MAKE), so that make -n signoff runs no sign-off.
CONFIG_ECO   := signoff/rha_eco.toml
CONFIG_SPARE := signoff/rha_spare.toml
CONFIG_METAL := signoff/rha_metal.toml
SO_JOBS      ?= 6
SO_STATUS    := $(SO_BUILD)/status
CHECK_GROUPS ?= 4

# $(call signoff_pair,NAME,CONFIG,NAME,CONFIG) runs two sign-offs side by side.
define signoff_pair
status=0; \
    $(SIGNOFF) run $(2) --out $(SO_BUILD)/$(1) -j $(SO_JOBS) $(SIGNOFF_FLAGS) > $(SO_BUILD)/$(1).log 2>&1 & first=$$!; \
    $(SIGNOFF) run $(4) --out $(SO_BUILD)/$(3) -j $(SO_JOBS) $(SIGNOFF_FLAGS) > $(SO_BUILD)/$(3).log 2>&1 & second=$$!; \
    wait $$first || status=1; wait $$second || status=1; \
    tail -n 45 $(SO_BUILD)/$(1).log $(SO_BUILD)/$(3).log; \
    [ $$status -eq 0 ] || echo signoff >> $(SO_STATUS)/failed
endef

.PHONY: signoff-checks signoff-checks-after signoff-checks-1v0-1v3 signoff-checks-1v1-1v2 signoff-checks-2v0 signoff-checks-2v1 \
        signoff-after-1v0-1v3 signoff-after-1v1-1v2 signoff-after-2v0 signoff-after-2v1

signoff: synth flow-final flow-handoff eco-layout-all eco-handoff spare-layout-all spare-handoff metal-synth metal-layout-all metal-handoff \
         g1250-handoff g1250-paths chains-handoff chains-paths
	@rm -rf $(SO_STATUS) && mkdir -p $(SO_STATUS)
	$(MAKE) -k signoff-checks || { mkdir -p $(SO_STATUS); echo checks > $(SO_STATUS)/failed; }
	$(call signoff_pair,rha,$(CONFIG_SO),rha_eco,$(CONFIG_ECO))
	$(call signoff_pair,rha_spare,$(CONFIG_SPARE),rha_metal,$(CONFIG_METAL))
	$(call signoff_pair,rha_1250,$(CONFIG_1250),rha_1250_chains,$(CONFIG_CHAINS))
	$(MAKE) -k signoff-checks-after || { mkdir -p $(SO_STATUS); echo checks-after >> $(SO_STATUS)/failed; }
	@if [ -f $(SO_STATUS)/failed ]; then echo "make signoff: failed in $$(tr '\n' ' ' < $(SO_STATUS)/failed)"; exit 1; fi
	@echo "make signoff: the six configurations signed off and every project check passed"

# The simulation models that several groups read are made first.
signoff-checks: $(SIM_ICG_MODELS) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	$(MAKE) -k -j $(CHECK_GROUPS) signoff-checks-1v0-1v3 signoff-checks-1v1-1v2 signoff-checks-2v0 signoff-checks-2v1

signoff-checks-1v0-1v3:
	$(MAKE) -j1 -k checks checks-bad flow-route-bad metal-checks metal-checks-bad-all metal-bench-released metal-bench-netlist

signoff-checks-1v1-1v2:
	$(MAKE) -j1 -k eco-checks eco-checks-bad-all spare-checks spare-checks-bad-all

signoff-checks-2v0:
	$(MAKE) -j1 -k g1250-checks g1250-checks-bad-all grade-equiv

signoff-checks-2v1:
	$(MAKE) -j1 -k chains-checks chains-checks-bad-all

signoff-checks-after:
	$(MAKE) -k -j $(CHECK_GROUPS) signoff-after-1v0-1v3 signoff-after-1v1-1v2 signoff-after-2v0 signoff-after-2v1

signoff-after-1v0-1v3:
	$(MAKE) -j1 -k checks-after metal-checks-after

signoff-after-1v1-1v2:
	$(MAKE) -j1 -k eco-checks-after spare-checks-after

signoff-after-2v0:
	$(MAKE) -j1 -k g1250-checks-after

signoff-after-2v1:
	$(MAKE) -j1 -k chains-checks-after

# PROTOCOL MODELS (outside CI)
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	MODEL_OUT=$(CURDIR)/build/model bash model/murphi/run.sh

clean:
	rm -rf build/*

# PROJECT CHECKS
# Targets that the sign-off command does not measure, on the final layout. Each
# check prints its table and fails on a miss or on an input it cannot read.
CHECKS_DIR    ?= build/checks
CHECK_DEF     ?= $(RESULTS)/6_final.def
CHECK_SPEF    ?= $(RESULTS)/6_final.spef
# The outline is judged against the netlist that the layout was built from.
CHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v
CHECK_THREADS ?= 2
OPENROAD      ?= openroad
# CHECK_FUNC_SDC names another grade's functional constraints.
CHECK_FUNC_SDC ?=
CHECK_STA      = LAYOUT=$(CHECK_DEF) SPEF=$(CHECK_SPEF) EB_DEPTH=$(EB_DEPTH) $(if $(CHECK_FUNC_SDC),SDC_func=$(CHECK_FUNC_SDC)) \
                 timeout 1800 $(OPENROAD) -no_init -no_splash \
                 -threads $(CHECK_THREADS) -exit
SCAN_DIR      := $(CHECKS_DIR)/scan
SCAN_NETLIST  := $(SCAN_DIR)/rha_stitched.v

.PHONY: checks checks-after check-clocks check-gray check-vt check-outline check-scan check-xcheck checks-bad checks-bad-ci

checks: check-clocks check-gray check-vt check-outline check-scan check-xcheck check-latency check-model-arcs check-lef

checks-after: check-handoff-sdc check-handoff-sdc-bad size-tables

# Insertion, skew and clock-path slew in both modes at both corners.
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(CHECK_STA) scripts/clock_report.tcl \
	        > $(CHECKS_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v '^\[' $(CHECKS_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

check-gray:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in slow fast; do \
	    CORNER=$$corner $(CHECK_STA) scripts/gray_skew.tcl > $(CHECKS_DIR)/gray_$$corner.log 2>&1 || status=1; \
	    grep -v '^\[' $(CHECKS_DIR)/gray_$$corner.log; \
	done; exit $$status

check-vt:
	$(PYTHON) scripts/vt_share.py $(CHECK_DEF)

check-outline:
	$(PYTHON) scripts/outline.py $(CHECK_DEF) $(CHECK_NETLIST)

# Chains are read from the stitched netlist of the final layout and flushed in
# the simulator with the kit's cell models.
check-scan: $(SIM_NETLIST_MODELS) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@mkdir -p $(SCAN_DIR)
	LAYOUT=$(CHECK_DEF) NETLIST=$(SCAN_NETLIST) $(OPENROAD) -no_init -no_splash -exit scripts/scan_netlist.tcl \
	    > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 5 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_DIR)/rha_scan_chains.svh $(if $(SCAN_SPARES),--spare-prefix $(SCAN_SPARES))
	$(call SIM_NETLIST_RUN,rha_scan_tb,$(SCAN_NETLIST) tests/scan/rha_scan_tb.sv,+incdir+$(SCAN_DIR)) \
	    > $(SCAN_DIR)/sim.log 2>&1; status=$$?; grep -v '^warning' $(SCAN_DIR)/sim.log | tail -n 15; \
	    [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

check-xcheck: $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@mkdir -p $(CHECKS_DIR)
	$(call SIM_RUN,rha_xcheck_tb,$(RTL_FILES) tests/xcheck/rha_xcheck_tb.sv,) \
	    > $(CHECKS_DIR)/xcheck.log 2>&1; status=$$?; tail -n 4 $(CHECKS_DIR)/xcheck.log; \
	    [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log

# FAULTY INPUTS
# Every check must fail on its faulty input in tests/cases, with each line that
# the case's expected file lists. $(call expect_failure,NAME,COMMAND,EXPECTED)
define expect_failure
@mkdir -p $(CHECKS_DIR)/bad
@status=0; { $(2) ; } > $(CHECKS_DIR)/bad/$(1).out 2>&1 || status=$$?; \
    if [ $$status -eq 0 ]; then echo "$(1): the faulty input passed"; exit 1; fi; \
    while read -r pattern; do \
        grep -E -q -- "$$pattern" $(CHECKS_DIR)/bad/$(1).out \
            || { echo "$(1): no line matches '$$pattern'"; exit 1; }; \
    done < $(3); \
    echo "$(1): the faulty input failed as expected"
endef

BAD_CLOCKS = MODE=func CORNER=slow SDC=tests/cases/clock_report/slow_branch.sdc $(CHECK_STA) scripts/clock_report.tcl
BAD_GRAY = CORNER=slow SDC=tests/cases/gray_skew/slow_bit.sdc $(CHECK_STA) scripts/gray_skew.tcl
BAD_OPEN_CHAIN = $(PYTHON) scripts/scan_shift.py tests/cases/scan_shift/rha_open_chain.v $(CHECKS_DIR)/bad/open_chain.svh
BAD_STUCK_ENABLE = $(PYTHON) scripts/scan_shift.py tests/cases/scan_shift/rha_stuck_enable.v \
                       $(CHECKS_DIR)/bad/rha_scan_chains.svh && \
                   $(call SIM_NETLIST_RUN,rha_scan_tb,tests/cases/scan_shift/rha_stuck_enable.v tests/scan/rha_scan_tb.sv,+incdir+$(CHECKS_DIR)/bad)
BAD_XCHECK = $(call SIM_RUN,rha_xcheck_tb,tests/cases/xcheck/rha_unreset.sv tests/xcheck/rha_xcheck_tb.sv,)

SIZE_TABLE_BAD = $(PYTHON) scripts/size_table.py --units tests/cases/size_table/units_without_bank.csv \
                     --flat-summary tests/cases/size_table/summary.txt --netlist tests/cases/size_table/rha.v \
                     --layout tests/cases/size_table/layout.def --figures tests/cases/size_table/figures.json

# The clock and Gray bus cases need a layout with clock trees, so CI leaves them
# to make signoff.
checks-bad: checks-bad-ci check-model-arcs-bad check-lef-bad
	$(call expect_failure,clock_report,$(BAD_CLOCKS),tests/cases/clock_report/expected)
	$(call expect_failure,gray_skew,$(BAD_GRAY),tests/cases/gray_skew/expected)

checks-bad-ci: $(SIM_NETLIST_MODELS) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	$(call expect_failure,vt_share,$(PYTHON) scripts/vt_share.py tests/cases/vt_share/slvt_heavy.def,tests/cases/vt_share/expected)
	$(call expect_failure,outline,$(PYTHON) scripts/outline.py tests/cases/outline/short_strip.def tests/cases/outline/short_strip.v,tests/cases/outline/expected)
	$(call expect_failure,open_chain,$(BAD_OPEN_CHAIN),tests/cases/scan_shift/open_chain.expected)
	$(call expect_failure,stuck_enable,$(BAD_STUCK_ENABLE),tests/cases/scan_shift/stuck_enable.expected)
	$(call expect_failure,xcheck,$(BAD_XCHECK),tests/cases/xcheck/expected)
	$(MAKE) --no-print-directory check-latency-bad
	$(call expect_failure,size_table,$(SIZE_TABLE_BAD),tests/cases/size_table/expected)

# DOCUMENT TABLES
# The size tables of the specification and the pin table of the integration notes
# are generated from the build. The pin table is committed as doc/pins.rst.
DOC_RUN ?= $(error name the run that built the layout: make doc-tables DOC_RUN=NNN)

.PHONY: size-tables doc-tables
size-tables: synth-units
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/size_table.py --figures $(SO_BUILD)/rha/report.json \
	    --spares $(SPARE_LAYOUT)/rha.def --spare-figures $(SO_BUILD)/rha_spare/report.json > $(CHECKS_DIR)/size_tables.rst
	@cat $(CHECKS_DIR)/size_tables.rst

doc-tables: size-tables
	$(PYTHON) scripts/pin_table.py $(CHECK_DEF) --run $(DOC_RUN) > doc/pins.rst
