# LANE RESET BEFORE ITS CLOCK
# One rha_lane of the 1.25 GHz grade, started from inconsistent flop values,
# with an 8 ns core or lane reset that ends before rx_clk has its first edge.
# Each run covers depths 48 and 24. Seed 0 takes fixed power-up values and
# the other seeds draw them. A run passes only with exit 0 and BENCH PASS as
# its last line, so a design assertion that fires fails it.
LANE_LATE_CLOCK_DIR    := build/lane_late_clock
LANE_LATE_CLOCK_TB     := tests/unit/rha_lane_late_clock_tb.sv
LANE_LATE_CLOCK_RTL    := rha_sync.sv rha_reset_sync.sv rha_clock_gate.sv rha_lane.sv
LANE_LATE_CLOCK_RESETS := core lane
LANE_LATE_CLOCK_SEEDS  ?= 0 1 2 3 4 5
LANE_LATE_CLOCK_MACROS := $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v

# The bench is read first, so its time scale holds for the RTL as well.
# $(call lane_late_clock_run,RTL FOLDER,RESET,SEED)
lane_late_clock_run = $(call SIM_RUN,rha_lane_late_clock_tb,$(LANE_LATE_CLOCK_TB) $(addprefix $(1)/,$(LANE_LATE_CLOCK_RTL)),\
                      +reset=$(2) +seed=$(3))

.PHONY: lane-late-clock

lane-late-clock: $(G1250_DESIGN) $(LANE_LATE_CLOCK_MACROS)
	@rm -rf $(LANE_LATE_CLOCK_DIR)/g1250
	@mkdir -p $(LANE_LATE_CLOCK_DIR)/g1250
	@failed=0; total=0; \
	for reset in $(LANE_LATE_CLOCK_RESETS); do for seed in $(LANE_LATE_CLOCK_SEEDS); do \
	    total=$$((total + 1)); log=$(LANE_LATE_CLOCK_DIR)/g1250/$${reset}_seed$$seed.log; \
	    $(call lane_late_clock_run,$(G1250_SRC)/rtl,$$reset,$$seed) > $$log 2>&1; status=$$?; \
	    fills=$$(sed -n 's/^depth \([0-9]*\): power-up .* fill \([0-9]*\)$$/\2 at depth \1/p' $$log | paste -s -d ',' | sed 's/,/, /g'); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "$$reset reset, seed $$seed: PASS, power-up fill $$fills"; \
	    else \
	        failed=$$((failed + 1)); echo "$$reset reset, seed $$seed: FAIL (exit $$status)"; \
	        grep -i -E -m 3 -A 1 --no-group-separator 'error|fail' $$log | cut -c 1-200 | sed 's/^/  /'; \
	    fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "lane-late-clock: $$failed of $$total runs failed, logs in $(LANE_LATE_CLOCK_DIR)/g1250"; exit 1; fi; \
	echo "lane-late-clock: every one of $$total runs passed, logs in $(LANE_LATE_CLOCK_DIR)/g1250"

# THE SAME BENCH IN VERILATOR
# The simulator evaluates disable iff on the values after the edge, where
# the synchronized reset of releases 1.0 to 1.3 has already fallen at the late
# clock's first edge, so their rxclk-side assertion stays quiet there.
# Verilator, which sign-off's bench run uses, takes the values before the edge
# and fires it. The bench therefore also runs in Verilator, where release
# 1.3's sources must fail. The kit's clock gate model is replaced by a
# behavioural one (tests/unit/icg_model.sv).
VERILATOR ?= verilator
LANE_LATE_CLOCK_ICG := tests/unit/icg_model.sv

# $(call lane_late_clock_model,RTL FOLDER,BUILD FOLDER)
define lane_late_clock_model
rm -rf $(2) && mkdir -p $(2) && \
$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module rha_lane_late_clock_tb \
    --Mdir $(2) -o sim -j 4 $(abspath $(LANE_LATE_CLOCK_TB) $(LANE_LATE_CLOCK_ICG) $(addprefix $(1)/,$(LANE_LATE_CLOCK_RTL))) \
    > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

.PHONY: lane-late-clock-verilator lane-late-clock-released

lane-late-clock-verilator: $(G1250_DESIGN)
	@$(call lane_late_clock_model,$(G1250_SRC)/rtl,$(LANE_LATE_CLOCK_DIR)/verilator_g1250)
	@failed=0; total=0; \
	for reset in $(LANE_LATE_CLOCK_RESETS); do for seed in $(LANE_LATE_CLOCK_SEEDS); do \
	    total=$$((total + 1)); log=$(LANE_LATE_CLOCK_DIR)/verilator_g1250/$${reset}_seed$$seed.log; \
	    $(LANE_LATE_CLOCK_DIR)/verilator_g1250/sim +reset=$$reset +seed=$$seed > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q -x 'BENCH PASS' $$log && ! grep -q '%Error' $$log; then \
	        echo "$$reset reset, seed $$seed: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "$$reset reset, seed $$seed: FAIL (exit $$status)"; \
	        grep -i -E -m 3 'error|fail' $$log | cut -c 1-200 | sed 's/^/  /'; \
	    fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "lane-late-clock-verilator: $$failed of $$total runs failed"; exit 1; fi; \
	echo "lane-late-clock-verilator: every one of $$total runs passed"

# Release 1.3's sources must fail on the rxclk-side assertion, in both resets.
lane-late-clock-released: $(METAL_DESIGN)
	@$(call lane_late_clock_model,$(METAL_SRC)/rtl,$(LANE_LATE_CLOCK_DIR)/verilator_released)
	$(call expect_failure,lane_late_clock_core,$(LANE_LATE_CLOCK_DIR)/verilator_released/sim +reset=core +seed=0,tests/cases/lane_late_clock/expected)
	$(call expect_failure,lane_late_clock_lane,$(LANE_LATE_CLOCK_DIR)/verilator_released/sim +reset=lane +seed=0,tests/cases/lane_late_clock/expected)
