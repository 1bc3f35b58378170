# HAND-OFF VIEW CHECKS
# The timing models are set against flat timing of the final layout at their
# own corner and mode, and the abstract against the final DEF. With LEF_REFERENCE
# set, the abstract must also equal that of an earlier release.
VIEWS_DIR      ?= $(HANDOFF)
VIEW_CHECKS    ?= $(CHECKS_DIR)/views
MODEL_VIEWS    ?= func_slow func_typical func_fast shift_slow shift_fast
MODEL_NETLIST  ?= $(HANDOFF_RESULTS)/6_final.v
MODEL_SPEF     ?= $(HANDOFF_RESULTS)/6_final.spef
VIEW_DEF       ?= $(HANDOFF_RESULTS)/6_final.def
LEF_REFERENCE  ?=
STA            ?= sta
MODEL_ALLOW    ?= signoff/model_arcs.allow
VIEW_TECH_LEF  ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: check-model-arcs check-model-arcs-bad check-lef check-lef-bad check-lef-same

# $(call flat_figures,VIEW,FOLDER) times the flat layout for VIEW (MODE_CORNER)
# and writes FOLDER/flat_VIEW.txt.
flat_figures = view=$(1); MODE=$${view%%_*} CORNER=$${view\#*_} NETLIST=$(MODEL_NETLIST) SPEF=$(MODEL_SPEF) \
    SDC=$(VIEW_SDC_DIR)/rha_$${view%%_*}_views.sdc FIGURES=$(2)/flat_$(1).txt PLATFORM_DIR=$(PLATFORM_DIR) \
    timeout 1800 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/model_arcs.tcl \
    > $(2)/flat_$(1).log 2>&1 || { grep '^FAIL' $(2)/flat_$(1).log || tail -n 5 $(2)/flat_$(1).log; false; }

check-model-arcs: $(VIEW_SDC_DIR)/rha_func_views.sdc $(VIEW_SDC_DIR)/rha_shift_views.sdc
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for view in $(MODEL_VIEWS); do \
	    { $(call flat_figures,$$view,$(VIEW_CHECKS)) && \
	      $(PYTHON) scripts/model_arcs.py --allow $(MODEL_ALLOW) $(VIEW_CHECKS)/flat_$$view.txt $(VIEWS_DIR)/rha_$$view.lib; } \
	        > $(VIEW_CHECKS)/model_arcs_$$view.log 2>&1 || status=1; \
	    cat $(VIEW_CHECKS)/model_arcs_$$view.log; echo; \
	done; exit $$status

# One hold arc of one lane bit is made 12 ps shorter in a copy of the slow
# functional model, which the comparison must catch.
BAD_MODEL = $(VIEW_CHECKS)/bad/rha_func_slow.lib
check-model-arcs-bad:
	@mkdir -p $(VIEW_CHECKS)/bad
	$(PYTHON) tests/cases/model_arcs/alter_arc.py $(VIEWS_DIR)/rha_func_slow.lib $(BAD_MODEL) 'lane1_data[5]' rxclk1 hold_rising -12
	$(call expect_failure,model_arcs,$(call flat_figures,func_slow,$(VIEW_CHECKS)/bad) && \
	    $(PYTHON) scripts/model_arcs.py --allow $(MODEL_ALLOW) $(VIEW_CHECKS)/bad/flat_func_slow.txt $(BAD_MODEL),tests/cases/model_arcs/expected)

check-lef: $(if $(LEF_REFERENCE),check-lef-same)
	@mkdir -p $(VIEW_CHECKS)
	@$(PYTHON) scripts/lef_check.py $(VIEWS_DIR)/rha.lef $(VIEW_DEF) --tech-lef $(VIEW_TECH_LEF) \
	    > $(VIEW_CHECKS)/lef_check.log 2>&1; status=$$?; cat $(VIEW_CHECKS)/lef_check.log; exit $$status

check-lef-same:
	@mkdir -p $(VIEW_CHECKS)
	@test -n "$(LEF_REFERENCE)" || { echo "check-lef-same: LEF_REFERENCE names no abstract to compare with"; exit 1; }
	@$(PYTHON) scripts/lef_check.py $(VIEWS_DIR)/rha.lef --same-as $(LEF_REFERENCE) \
	    > $(VIEW_CHECKS)/lef_same.log 2>&1; status=$$?; cat $(VIEW_CHECKS)/lef_same.log; exit $$status

# A copy of the abstract with one lane pin moved half a pin pitch along the
# edge must fail against the DEF and against the abstract it was copied from.
BAD_LEF = $(VIEW_CHECKS)/bad/moved_pin.lef
check-lef-bad:
	@mkdir -p $(VIEW_CHECKS)/bad
	$(PYTHON) tests/cases/lef_check/move_pin.py $(VIEWS_DIR)/rha.lef $(BAD_LEF) 'lane2_data[7]' 0.216 0
	$(call expect_failure,lef_check,$(PYTHON) scripts/lef_check.py $(BAD_LEF) $(VIEW_DEF) --tech-lef $(VIEW_TECH_LEF),tests/cases/lef_check/expected)
	$(call expect_failure,lef_same,$(PYTHON) scripts/lef_check.py $(BAD_LEF) --same-as $(VIEWS_DIR)/rha.lef,tests/cases/lef_check/expected_same)
