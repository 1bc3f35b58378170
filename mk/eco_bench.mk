# RELEASE 1.1 BENCH AT THE RATE LIMITS
# Sign-off takes twelve bench runs at most, so the released runs at +300 and
# -300 ppm run here instead. Each run is generated again with the 1.1 count,
# every lane at the one rate and the run's own skew stretched until its largest
# lane skew is 8 words, and simulated on the ECO sources with the patched bench.
# A run passes only with exit 0 and BENCH PASS as its last line, and a run that
# leaves no result counts as failed.
ECO_LOSS_CYCLES := 3
ECO_BENCH_DIR := $(ECO_DIR)/bench_rates
ECO_BENCH_RUNS ?= workload samebank lanes skew_slow rows saturate drops ordering reset_core reset_lane align
ECO_BENCH_PPM ?= 300 -300
ECO_BENCH_SKEW := 8
ECO_BENCH_JOBS := 4
ECO_BENCH_TIMEOUT_S := 300
ECO_TB_FILES = $(ECO_SRC)/tb/rha_tb.sv

# RTL for the runs, the ECO sources unless given
ECO_BENCH_RTL ?= $(ECO_RTL_FILES)
ECO_BENCH_OUT ?= $(ECO_BENCH_DIR)
ECO_BENCH_CASES = $(foreach ppm,$(ECO_BENCH_PPM),$(addprefix ppm$(ppm)/,$(ECO_BENCH_RUNS)))

.PHONY: eco-bench-rates eco-bench-rates-released eco-bench-rates-bad eco-bench-bad eco-bench-summary

# $(call eco_bench,OUT,RTL FILES)
define eco_bench
@rm -rf $(1)
@mkdir -p $(1)
@for ppm in $(ECO_BENCH_PPM); do \
    $(PYTHON) model/gen_cases.py --loss-cycles $(ECO_LOSS_CYCLES) --ppm $$ppm --skew-max $(ECO_BENCH_SKEW) \
        --out $(1)/cases/ppm$$ppm $(ECO_BENCH_RUNS) > $(1)/cases_ppm$$ppm.out || exit 1; \
done
@$(MAKE) --no-print-directory -k -j $(ECO_BENCH_JOBS) TOOL_THREADS=1 ECO_BENCH_OUT=$(1) ECO_BENCH_RTL="$(2)" \
    $(addprefix $(1)/,$(addsuffix .result,$(ECO_BENCH_CASES))) > $(1)/runs.out 2>&1 || true
@$(MAKE) --no-print-directory eco-bench-summary ECO_BENCH_OUT=$(1)
endef

eco-bench-rates: $(ECO_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	$(call eco_bench,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL))

# ONE RUN
$(ECO_BENCH_OUT)/%.result:
	@mkdir -p $(@D)
	@timeout $(ECO_BENCH_TIMEOUT_S) $(call SIM_RUN,$(TB_TOP),$(ECO_BENCH_RTL) $(ECO_TB_FILES),\
	    +test=$(notdir $*) +cases=$(ECO_BENCH_OUT)/cases/$(patsubst %/,%,$(dir $*)) +period_ns=0.941) \
	    > $(@:.result=.log) 2>&1; status=$$?; last=$$(tail -n 1 $(@:.result=.log)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$* PASS" > $@; \
	    else echo "$* FAIL (exit $$status) $$(grep -m 1 'BENCH FAIL' $(@:.result=.log) || echo "$$last")" > $@; fi

eco-bench-summary:
	@failed=0; total=0; \
	for run in $(ECO_BENCH_CASES); do \
	    total=$$((total + 1)); result=$(ECO_BENCH_OUT)/$$run.result; \
	    if [ -f $$result ]; then cut -c 1-220 $$result; else echo "$$run FAIL (no result)"; fi; \
	    grep -q ' PASS$$' $$result 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-bench-rates: $$failed of $$total runs failed, logs in $(ECO_BENCH_OUT)"; exit 1; fi; \
	echo "eco-bench-rates: every one of $$total runs passed"

# RELEASE 1.0 AT THE RATE LIMITS
# The same sweep on the released RTL, with every run generated again with the
# released count of 32 and read by the patched bench. With the 1.1 count the
# released RTL fails test=lanes at both rates: there the case stalls the read
# for a held marker after the loss of lock, and the released RTL, which drops
# lock only at the end of the 32nd empty cycle, stalls for both and counts two
# overflow events on each lane where the case expects one. Of the eleven runs
# only lanes changes with the count. Every run must pass here.
ECO_BENCH_RELEASED_DIR := $(ECO_DIR)/bench_rates_released
ECO_RELEASED_LOSS_CYCLES := 32
ECO_BENCH_RELEASED_RUNS ?= $(ECO_BENCH_RUNS)
ECO_BENCH_RELEASED_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco-bench-rates-released: $(ECO_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@rtl="$(ECO_BENCH_RELEASED_RTL)"; [ -n "$$rtl" ] || { echo "eco-bench-rates-released: no RTL files in design.json"; exit 1; }; \
	    $(MAKE) --no-print-directory eco-bench-rates ECO_BENCH_DIR=$(ECO_BENCH_RELEASED_DIR) \
	        ECO_LOSS_CYCLES=$(ECO_RELEASED_LOSS_CYCLES) ECO_BENCH_RUNS="$(ECO_BENCH_RELEASED_RUNS)" ECO_BENCH_RTL="$$rtl" \
	    || { echo "eco-bench-rates-released: the released RTL failed on cases with its own count"; exit 1; }; \
	    echo "eco-bench-rates-released: the released RTL passed every run with its own count of $(ECO_RELEASED_LOSS_CYCLES)"

# FAULTY INPUTS
# The sweep on a copy of the ECO RTL that drops lock at the end of the 2nd
# empty cycle must fail, because running lanes reach it. The patched bench on
# its deliberately wrong case must fail too.
ECO_BENCH_BAD_DIR := $(ECO_DIR)/bench_rates_bad
ECO_BENCH_BAD_PATCH := tests/cases/eco_bench/empty_last_1.patch
ECO_BENCH_BAD_RUNS := samebank skew_slow

eco-bench-rates-bad: $(ECO_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@rm -rf $(ECO_BENCH_BAD_DIR)
	@mkdir -p $(ECO_BENCH_BAD_DIR)
	@cp -r $(ECO_SRC)/rtl $(ECO_BENCH_BAD_DIR)/
	patch -s -p1 -d $(ECO_BENCH_BAD_DIR) < $(ECO_BENCH_BAD_PATCH)
	@status=0; $(MAKE) --no-print-directory eco-bench-rates ECO_BENCH_DIR=$(ECO_BENCH_BAD_DIR)/sweep \
	    ECO_BENCH_RUNS="$(ECO_BENCH_BAD_RUNS)" ECO_BENCH_RTL="$(patsubst $(ECO_SRC)/%,$(ECO_BENCH_BAD_DIR)/%,$(ECO_RTL_FILES))" \
	    > $(ECO_BENCH_BAD_DIR)/sweep.out 2>&1 || status=$$?; cat $(ECO_BENCH_BAD_DIR)/sweep.out; \
	    if [ $$status -eq 0 ]; then echo "eco-bench-rates-bad: the faulty RTL passed"; exit 1; fi; \
	    while read -r pattern; do grep -E -q -- "$$pattern" $(ECO_BENCH_BAD_DIR)/sweep.out \
	        || { echo "eco-bench-rates-bad: no line matches '$$pattern'"; exit 1; }; \
	    done < tests/cases/eco_bench/expected; \
	    echo "eco-bench-rates-bad: the faulty RTL failed as expected"

eco-bench-bad: $(ECO_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	$(call SIM_RUN,$(TB_TOP),$(ECO_RTL_FILES) $(ECO_TB_FILES),+test=bad_count +period_ns=0.941) \
	    > $(ECO_DIR)/bench_bad_count.log 2>&1 || true
	@if [ "$$(tail -n 1 $(ECO_DIR)/bench_bad_count.log)" = "BENCH PASS" ]; then \
	    echo "eco-bench-bad: the wrong case passed"; exit 1; fi
	@grep -q 'BENCH FAIL' $(ECO_DIR)/bench_bad_count.log && echo "eco-bench-bad: the wrong case failed as expected"
