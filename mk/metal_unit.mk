# RELEASE 1.3 COLLECTOR BENCH
# The collector of the release 1.3 sources on its own, against the bench's
# cycle model of the correlation queue. A run passes only with exit 0 and
# BENCH PASS as its last line.
METAL_UNIT_DIR     := $(METAL_DIR)/unit
METAL_UNIT_BAD_DIR := $(METAL_DIR)/unit_bad
METAL_UNIT_RTL     := rtl/rha_clock_gate.sv rtl/rha_sram_256x128.sv rtl/rha_collect.sv
METAL_UNIT_TB      := tests/unit/rha_collect_tb.sv
METAL_UNIT_SEED    ?= 1
METAL_UNIT_BAD     := tests/cases/metal_unit

# $(call metal_unit_run,SOURCE FOLDER,LOG)
define metal_unit_run
$(call SIM_RUN,rha_collect_tb,--timescale 1ns/1ps $(addprefix $(1)/,$(METAL_UNIT_RTL)) $(METAL_UNIT_TB),+seed=$(METAL_UNIT_SEED)) \
    > $(2) 2>&1
endef

.PHONY: metal-unit metal-unit-bad

metal-unit: $(METAL_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x128.v
	@mkdir -p $(METAL_UNIT_DIR)
	$(call metal_unit_run,$(METAL_SRC),$(METAL_UNIT_DIR)/rha_collect_tb.log); \
	    status=$$?; tail -n 9 $(METAL_UNIT_DIR)/rha_collect_tb.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(METAL_UNIT_DIR)/rha_collect_tb.log)" = "BENCH PASS" ]

# The same bench on a copy of the 1.3 RTL whose status record takes the queue
# count after the build cycle's write or read must fail.
metal-unit-bad: $(METAL_DESIGN) $(SIM_MACRO_DIR)/fakeram_256x128.v
	@rm -rf $(METAL_UNIT_BAD_DIR)
	@mkdir -p $(METAL_UNIT_BAD_DIR)
	@cp -r $(METAL_SRC)/rtl $(METAL_UNIT_BAD_DIR)/
	patch -s -p1 -d $(METAL_UNIT_BAD_DIR) < $(METAL_UNIT_BAD)/occupancy_after_access.patch
	@status=0; { $(call metal_unit_run,$(METAL_UNIT_BAD_DIR),$(METAL_UNIT_BAD_DIR)/rha_collect_tb.log) ; } || status=$$?; \
	    log=$(METAL_UNIT_BAD_DIR)/rha_collect_tb.log; grep -E '^(BENCH FAIL|case|checked)' $$log | cut -c 1-200; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "metal-unit-bad: the faulty RTL passed"; exit 1; fi; \
	    while read -r pattern; do grep -E -q -- "$$pattern" $$log \
	        || { echo "metal-unit-bad: no line matches '$$pattern'"; exit 1; }; \
	    done < $(METAL_UNIT_BAD)/expected; \
	    echo "metal-unit-bad: the faulty RTL failed as expected"
