# SURVIVING MUTANTS
# Mutants that sign-off's extra draws left alive, kept as patches on a copy of
# rtl/. Each one must make the unit bench named beside it fail. A patch that
# names one instance (bank 2, lane 3) finds its instance by its path, so the
# bench has to reach that instance itself.
MUTANT_DIR   := build/mutants
MUTANT_CASES ?= tests/cases/mutants
MUTANTS ?= \
    queue_write_always:leaf \
    sync_first_stage_inverted:leaf \
    reset_stage2_not_cleared:leaf \
    running_term_stuck1:leaf \
    lane3_reset_stage2_not_cleared:front \
    lane0_running_term_stuck1:front \
    lane_word_bit9_stuck0:front \
    lane_entry25_write_always:lane \
    lane_overflow_toggle_stuck1:lane \
    align_hold_count_bit2_flipped:align \
    dispatch_ready_bit4_flipped:core \
    dispatch_ready_inverted:core \
    decode_config_write_inverted:core \
    bank2_counts_low_bit7_stuck0:core \
    bank2_pending_high_bit13_stuck0:core \
    bank3_word143_valid_stuck0:core \
    bank7_group6_reset_dropped:core

# SMALL UNIT BENCHES
# The synchronizers and memory wrappers, one lane on its own, and the aligner
# driven word by word.
UNIT_LEAF_FILES  := rtl/rha_sync.sv rtl/rha_reset_sync.sv rtl/rha_sram_256x64.sv rtl/rha_sram_256x128.sv \
                    tests/unit/rha_leaf_tb.sv
UNIT_LANE_FILES  := rtl/rha_sync.sv rtl/rha_reset_sync.sv rtl/rha_clock_gate.sv rtl/rha_lane.sv \
                    tests/unit/rha_lane_tb.sv
UNIT_ALIGN_FILES := rtl/rha_clock_gate.sv rtl/rha_align.sv tests/unit/rha_align_tb.sv

# $(call unit_run_BENCH,RTL PARENT FOLDER), output on stdout
unit_run_leaf  = $(call SIM_RUN,rha_leaf_tb,--timescale 1ns/1ps $(patsubst rtl/%,$(1)/rtl/%,$(UNIT_LEAF_FILES)),)
unit_run_lane  = $(call SIM_RUN,rha_lane_tb,--timescale 1ns/1ps $(patsubst rtl/%,$(1)/rtl/%,$(UNIT_LANE_FILES)),)
unit_run_align = $(call SIM_RUN,rha_align_tb,--timescale 1ns/1ps $(patsubst rtl/%,$(1)/rtl/%,$(UNIT_ALIGN_FILES)),)
unit_run_front = $(call SIM_RUN,rha_front_tb,--timescale 1ns/1ps $(patsubst rtl/%,$(1)/rtl/%,$(UNIT_FRONT_FILES)),)
unit_run_core  = $(call SIM_RUN,rha_core_tb,--timescale 1ns/1ps $(patsubst rtl/%,$(1)/rtl/%,$(UNIT_CORE_FILES)),+test=all +seed=1)

# A run passes with exit 0 and its pass line: PASS rha_front_tb anywhere in the
# front bench's log, BENCH PASS as the last line of every other.
define unit_run_shell
unit_run() { \
    case $$1 in \
    leaf) $(call unit_run_leaf,$$2);; \
    lane) $(call unit_run_lane,$$2);; \
    align) $(call unit_run_align,$$2);; \
    front) $(call unit_run_front,$$2);; \
    core) $(call unit_run_core,$$2);; \
    *) echo "no bench $$1"; return 2;; \
    esac > $$3 2>&1 || return 1; \
    if [ $$1 = front ]; then grep -q '^PASS rha_front_tb' $$3; else [ "$$(tail -n 1 $$3)" = "BENCH PASS" ]; fi; \
}
endef

.PHONY: unit-blocks mutant-survivors

unit-blocks: $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@mkdir -p $(MUTANT_DIR)/clean
	@$(unit_run_shell); failed=0; \
	for bench in leaf lane align; do \
	    log=$(MUTANT_DIR)/clean/$$bench.log; \
	    if unit_run $$bench . $$log; then echo "unit-blocks: $$bench passed"; \
	    else echo "unit-blocks: $$bench failed"; grep -m 5 -E 'ERROR|FAIL' $$log | cut -c 1-200; failed=1; fi; \
	done; \
	exit $$failed

# The clean benches pass first, so a failing mutant run means the patch was seen.
mutant-survivors: unit-benches unit-blocks
	@$(unit_run_shell); survived=0; \
	for patch in $(MUTANT_CASES)/*.patch; do \
	    name=$$(basename $$patch .patch); \
	    case " $(MUTANTS) " in *" $$name:"*) ;; *) echo "mutant-survivors: $$name has no bench"; exit 1;; esac; \
	done; \
	for entry in $(MUTANTS); do \
	    name=$${entry%%:*}; bench=$${entry#*:}; dir=$(MUTANT_DIR)/$$name; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	    patch -s -p1 -d $$dir < $(MUTANT_CASES)/$$name.patch || { echo "mutant-survivors: $$name does not apply"; exit 1; }; \
	    if unit_run $$bench $$dir $$dir/$$bench.log; then \
	        verdict="SURVIVED"; survived=$$((survived + 1)); \
	    else \
	        verdict="caught: $$(grep -m 1 -E 'ERROR|FAIL' $$dir/$$bench.log | sed -e 's/^ERROR: [^ ]*: //' | cut -c 1-90)"; \
	    fi; \
	    printf '%-34s %-6s %s\n' $$name $$bench "$$verdict"; \
	done; \
	if [ $$survived -ne 0 ]; then echo "mutant-survivors: $$survived of the mutants passed their bench"; exit 1; fi; \
	echo "mutant-survivors: every mutant failed its bench"
