# RELEASE 1.3 BENCH
# The patched bench reads tests/cases_1v3 and checks the queue occupancy of
# every status record from what it sees at the ports. metal-bench runs the
# twelve sign-off runs on the release 1.3 RTL. Release 1.2 always reports an
# occupancy of zero, so its RTL and its final netlist must fail saturate and
# drops, which hold status records behind a backlog. A run passes only with
# exit 0 and BENCH PASS as its last line, and a run that leaves no result
# counts as failed.
METAL_BENCH_DIR := $(METAL_DIR)/bench
METAL_BENCH_RUNS ?= workload samebank lanes skew_slow rows saturate drops ordering reset_core reset_lane align pause
METAL_BENCH_FAULT_RUNS := saturate drops
METAL_BENCH_JOBS := 4
METAL_BENCH_TIMEOUT_S ?= 300
METAL_BENCH_NETLIST_TIMEOUT_S := 1800
METAL_BENCH_CHECKS := $(METAL_DIR)/bench_checks
METAL_RELEASED_NETLIST := build/spare/layout/rha.v
METAL_BENCH_MACROS := $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v

# sources of the runs and the simulation macro that reads them
METAL_BENCH_OUT ?= $(METAL_BENCH_DIR)
METAL_BENCH_SOURCES ?= $(METAL_RTL_FILES)
METAL_BENCH_SIM ?= SIM_RUN
METAL_BENCH_PERIOD_NS ?= 0.941
METAL_BENCH_PLUSARGS ?=

.PHONY: metal-bench metal-bench-runs metal-bench-summary metal-bench-released metal-bench-netlist metal-bench-netlist-1v3

metal-bench: $(METAL_DESIGN) $(METAL_BENCH_MACROS)
	@$(MAKE) --no-print-directory metal-bench-runs METAL_BENCH_SOURCES="$(METAL_RTL_FILES)"

metal-bench-runs:
	@rm -rf $(METAL_BENCH_OUT)
	@mkdir -p $(METAL_BENCH_OUT)
	@$(MAKE) --no-print-directory -k -j $(METAL_BENCH_JOBS) TOOL_THREADS=1 \
	    $(addprefix $(METAL_BENCH_OUT)/,$(addsuffix .result,$(METAL_BENCH_RUNS))) > $(METAL_BENCH_OUT)/runs.out 2>&1 || true
	@$(MAKE) --no-print-directory metal-bench-summary

# ONE RUN
$(METAL_BENCH_OUT)/%.result:
	@mkdir -p $(@D)
	@timeout $(METAL_BENCH_TIMEOUT_S) $(call $(METAL_BENCH_SIM),$(TB_TOP),$(METAL_BENCH_SOURCES) $(METAL_TB_FILES),\
	    +test=$* $(METAL_BENCH_PLUSARGS) +period_ns=$(METAL_BENCH_PERIOD_NS)) > $(@:.result=.log) 2>&1; status=$$?; last=$$(tail -n 1 $(@:.result=.log)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$* PASS" > $@; \
	    else echo "$* FAIL (exit $$status) $$(grep -m 1 'BENCH FAIL' $(@:.result=.log) || echo "$$last")" > $@; fi

# Each run's occupancy summary, and the first errors of a failed run.
metal-bench-summary:
	@failed=0; total=0; \
	for run in $(METAL_BENCH_RUNS); do \
	    total=$$((total + 1)); result=$(METAL_BENCH_OUT)/$$run.result; log=$(METAL_BENCH_OUT)/$$run.log; \
	    if [ -f $$result ]; then cut -c 1-220 $$result; else echo "$$run FAIL (no result)"; fi; \
	    grep -h '^queue occupancy:' $$log 2>/dev/null | sed 's/^/  /'; \
	    if ! grep -q ' PASS$$' $$result 2>/dev/null; then \
	        failed=$$((failed + 1)); grep -h 'BENCH FAIL at' $$log 2>/dev/null | head -n 6 | cut -c 1-220 | sed 's/^/  /'; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "metal-bench: $$failed of $$total runs failed, logs in $(METAL_BENCH_OUT)"; exit 1; fi; \
	echo "metal-bench: every one of $$total runs passed"

# FAULTY INPUTS
# Release 1.2's RTL and final netlist. The netlist comes from the layout, so
# CI, which builds none, leaves metal-bench-netlist out.
METAL_BENCH_RELEASED_RUN = $(MAKE) --no-print-directory metal-bench-runs METAL_BENCH_OUT=$(METAL_DIR)/bench_released \
                           METAL_BENCH_RUNS="$(METAL_BENCH_FAULT_RUNS)" METAL_BENCH_SOURCES="$(ECO_RTL_FILES)"
METAL_BENCH_NETLIST_RUN = $(MAKE) --no-print-directory metal-bench-runs METAL_BENCH_OUT=$(METAL_DIR)/bench_netlist \
                          METAL_BENCH_RUNS="$(METAL_BENCH_FAULT_RUNS)" METAL_BENCH_SIM=SIM_NETLIST_RUN \
                          METAL_BENCH_SOURCES=$(METAL_RELEASED_NETLIST) METAL_BENCH_TIMEOUT_S=$(METAL_BENCH_NETLIST_TIMEOUT_S)

metal-bench-released: CHECKS_DIR = $(METAL_BENCH_CHECKS)
metal-bench-released: $(METAL_DESIGN) $(ECO_DESIGN) $(METAL_BENCH_MACROS)
	$(call expect_failure,metal_bench_released,$(METAL_BENCH_RELEASED_RUN),tests/cases/metal_bench/released.expected)
	@grep -E '^[a-z_]+ FAIL|BENCH FAIL at' $(METAL_BENCH_CHECKS)/bad/metal_bench_released.out | cut -c 1-160

metal-bench-netlist: CHECKS_DIR = $(METAL_BENCH_CHECKS)
metal-bench-netlist: $(METAL_DESIGN) $(SIM_NETLIST_MODELS) $(METAL_BENCH_MACROS)
	@test -f $(METAL_RELEASED_NETLIST) || { echo "metal-bench-netlist: no release 1.2 netlist at $(METAL_RELEASED_NETLIST)"; exit 1; }
	$(call expect_failure,metal_bench_netlist,$(METAL_BENCH_NETLIST_RUN),tests/cases/metal_bench/netlist.expected)
	@grep -E '^[a-z_]+ FAIL|BENCH FAIL at' $(METAL_BENCH_CHECKS)/bad/metal_bench_netlist.out | cut -c 1-160

# A release 1.3 netlist must pass every run: make metal-bench-netlist-1v3 NETLIST=FILE
# The flow gives NETLIST a default of its own, so only one from the command
# line is taken.
metal-bench-netlist-1v3: $(METAL_DESIGN) $(SIM_NETLIST_MODELS) $(METAL_BENCH_MACROS)
	@test "$(origin NETLIST)" = "command line" && test -f "$(NETLIST)" \
	    || { echo "metal-bench-netlist-1v3: give a release 1.3 netlist as NETLIST=FILE"; exit 1; }
	@$(MAKE) --no-print-directory metal-bench-runs METAL_BENCH_OUT=$(METAL_DIR)/bench_netlist_1v3 \
	    METAL_BENCH_SIM=SIM_NETLIST_RUN METAL_BENCH_SOURCES=$(NETLIST) METAL_BENCH_TIMEOUT_S=$(METAL_BENCH_NETLIST_TIMEOUT_S)
