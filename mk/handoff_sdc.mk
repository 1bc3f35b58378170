# HAND-OFF SDC
# Each mode's SDC is written from the final layout with every port delay's
# reference pin spelled out, then read back in plain STA on the hand-off views
# alone and compared with sign-off's slacks.
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_MODES   := func shift
HANDOFF_VT      := RVT LVT SLVT
HANDOFF_MACRO_LIBS  = $(LIBRARY_DIR)/fakeram_256x64.lib $(LIBRARY_DIR)/fakeram_256x128.lib
# $(call handoff_libs,SS) lists one corner's Liberty, standard cells first so that
# the session works in ps and fF.
handoff_libs = $(foreach vt,$(HANDOFF_VT),$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(HANDOFF_MACRO_LIBS)

HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/rha_$(mode).sdc)
HANDOFF_THREADS   ?= 4
HANDOFF_CHECK_DIR ?= $(CHECKS_DIR)/handoff_sdc

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad

handoff-sdc: $(HANDOFF_SDC_FILES)

# The session reads the DEF that the final stage writes with its database.
# HANDOFF_SOURCE_SDC_func names another grade's functional constraints.
HANDOFF_SOURCE_SDC_func ?=
ifneq ($(HANDOFF_SOURCE_SDC_func),)
$(HANDOFF_SDC_DIR)/rha_func.sdc: $(HANDOFF_SOURCE_SDC_func)
endif
$(HANDOFF_SDC_DIR)/rha_%.sdc: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef constraints/rha_%.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	LAYOUT=$(HANDOFF_RESULTS)/6_final.def SPEF=$(HANDOFF_RESULTS)/6_final.spef SDC=$(or $(HANDOFF_SOURCE_SDC_$*),constraints/rha_$*.sdc) HANDOFF_SDC=$(abspath $@) \
	    SLOW_LIBS="$(call handoff_libs,SS)" FAST_LIBS="$(call handoff_libs,FF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout 1800 $(OPENROAD_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_CHECK_DIR)/write_$*.log 2>&1 || { tail -n 20 $(HANDOFF_CHECK_DIR)/write_$*.log; rm -f $@; exit 1; }
	@grep -E '^(reference|wrote) ' $(HANDOFF_CHECK_DIR)/write_$*.log

# READ-BACK
# Each session loads one corner's Liberty, the routed netlist, its SPEF and one
# stand-alone SDC, and nothing of the project.
HANDOFF_NETLIST  ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_SPEF     ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_REPORT   ?= $(SO_BUILD)/rha/report.json
HANDOFF_STA       = timeout 1800 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
# $(call handoff_read_back,SDC_DIR,MODE,CORNER,LOG)
handoff_read_back = NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) SDC=$(1)/rha_$(2).sdc MODE=$(2) CORNER=$(3) \
                    LIBERTY="$(call handoff_libs,$(3))" $(HANDOFF_STA) scripts/handoff_timing.tcl > $(4) 2>&1
# $(call handoff_compare,SDC_DIR,LOG_DIR,MODES) runs a session for each mode and corner, then compares.
handoff_compare = mkdir -p $(2) && status=0; \
    $(foreach mode,$(3),$(foreach corner,SS FF,$(call handoff_read_back,$(1),$(mode),$(corner),$(2)/$(mode)_$(corner).log) \
        || { echo "read-back $(mode) $(corner): the session failed, see $(2)/$(mode)_$(corner).log"; status=1; };)) \
    grep -h '^PATH ' $(foreach mode,$(3),$(2)/$(mode)_SS.log $(2)/$(mode)_FF.log) > $(2)/worst_paths.txt; \
    $(PYTHON) scripts/handoff_slack.py --report $(HANDOFF_REPORT) --modes "$(3)" --log-dir $(2) --sdc-dir $(1) || status=1; \
    [ $$status -eq 0 ]

check-handoff-sdc: $(HANDOFF_SDC_FILES)
	@$(call handoff_compare,$(HANDOFF_SDC_DIR),$(HANDOFF_CHECK_DIR),$(HANDOFF_MODES))
	@cat $(HANDOFF_CHECK_DIR)/worst_paths.txt

# The first planted case is a copy of the functional SDC in which clk_core's
# port delays count from the core clock mux output, at the root of its tree, in
# place of the register nearest the mean arrival. It must fail the comparison.
# The second is the shift SDC as release 1.0 wrote it, with scan_en held at 1,
# which leaves the registers behind the clock gates untimed. It must fail the
# count of unconstrained endpoints.
HANDOFF_BAD_DIR  = $(CHECKS_DIR)/bad/handoff_sdc_case
HANDOFF_HELD_DIR = $(CHECKS_DIR)/bad/handoff_sdc_held

check-handoff-sdc-bad: $(HANDOFF_SDC_DIR)/rha_func.sdc $(HANDOFF_SDC_DIR)/rha_shift.sdc
	@mkdir -p $(HANDOFF_BAD_DIR)
	@reference=$$(awk '$$2 == "clk_core" && $$1 == "#" {print $$3}' $<); \
	    [ -n "$$reference" ] || { echo "check-handoff-sdc-bad: no clk_core reference pin in $<"; exit 1; }; \
	    REFERENCE="$$reference" $(PYTHON) -c 'import os, sys; text = open(sys.argv[1]).read(); \
	        old = "-reference_pin [get_pins {" + os.environ["REFERENCE"] + "}]"; \
	        assert text.count(old) > 0, "reference pin not found"; \
	        sys.stdout.write(text.replace(old, "-reference_pin [get_pins {u_clock_mux_core.u_mux/Y}]"))' \
	    $< > $(HANDOFF_BAD_DIR)/rha_func.sdc
	$(call expect_failure,handoff_sdc,$(call handoff_compare,$(HANDOFF_BAD_DIR),$(CHECKS_DIR)/bad/handoff_sdc,func),tests/cases/handoff_sdc/expected)
	@mkdir -p $(HANDOFF_HELD_DIR)
	@$(PYTHON) tests/cases/handoff_sdc/hold_scan_en.py $(HANDOFF_SDC_DIR)/rha_shift.sdc $(HANDOFF_HELD_DIR)/rha_shift.sdc
	$(call expect_failure,handoff_sdc_held,$(call handoff_compare,$(HANDOFF_HELD_DIR),$(CHECKS_DIR)/bad/handoff_sdc_held,shift),tests/cases/handoff_sdc/expected_held)
