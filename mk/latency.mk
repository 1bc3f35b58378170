# FAIL-CAPTURE LATENCY
# The top-level bench runs on the RTL with the latency monitor bound into rha. The
# monitor reads internal signals, so it stays out of the bench's own file list,
# which sign-off also runs on netlists. test=rows holds the isolated fail captures.
LATENCY_DIR ?= $(CHECKS_DIR)/latency
LATENCY_TEST ?= rows
LATENCY_RTL ?= $(RTL_FILES)
LATENCY_TB ?= $(TB_FILES)
LATENCY_MONITOR := tests/latency/rha_latency_monitor.sv
LATENCY_PLUSARGS = +test=$(LATENCY_TEST) +period_ns=0.941
LATENCY_MODELS := $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v

# The check passes only with exit 0, BENCH PASS and LATENCY PASS in its log.
# $(call latency_run,RTL,LOG)
define latency_run
timeout 300 $(call SIM_RUN,$(TB_TOP),$(1) $(LATENCY_TB) $(LATENCY_MONITOR),$(LATENCY_PLUSARGS)) > $(2) 2>&1; \
    sim_status=$$?; grep -E '^(LATENCY|FIGURE|fail capture|BENCH)' $(2); \
    [ $$sim_status -eq 0 ] && grep -q '^BENCH PASS' $(2) && grep -q '^LATENCY PASS' $(2)
endef

.PHONY: check-latency check-latency-bad

check-latency: $(LATENCY_MODELS)
	@mkdir -p $(LATENCY_DIR)
	@$(call latency_run,$(LATENCY_RTL),$(LATENCY_DIR)/$(LATENCY_TEST).log)

# FAULTY INPUT
# A copy of the RTL with four more register stages in front of the result port.
LATENCY_BAD_DIR = $(LATENCY_DIR)/bad
LATENCY_BAD_PATCH := tests/cases/latency/result_stages.patch

check-latency-bad: $(LATENCY_MODELS)
	@rm -rf $(LATENCY_BAD_DIR)
	@mkdir -p $(LATENCY_BAD_DIR)
	@cp --parents $(RTL_FILES) $(LATENCY_BAD_DIR)/
	patch -s -p1 -d $(LATENCY_BAD_DIR) < $(LATENCY_BAD_PATCH)
	$(call expect_failure,latency,$(call latency_run,$(addprefix $(LATENCY_BAD_DIR)/,$(RTL_FILES)),$(LATENCY_BAD_DIR)/$(LATENCY_TEST).log),tests/cases/latency/expected)
