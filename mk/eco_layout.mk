# RELEASE 1.1 LAYOUT ECO
# The aligner's change is put into the released routed layout: the changed
# registers' fan-in cones come from the patched synthesis, only the new cells
# are placed, and the touched nets are routed again. The stages run in the
# flow's variant 'eco', next to the released one, whose files stay as they are.
ECO_VARIANT := eco
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_STAMPS  := $(ECO_LAYOUT)/inputs
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/rha/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/rha/$(ECO_VARIANT)
ECO_START   := $(RESULTS)/6_final.odb
ECO_NETLIST := $(ECO_DIR)/synth/rha.v
ECO_CHANGED := $(ECO_LAYOUT)/changed_registers.txt
ECO_CONES   := $(ECO_LAYOUT)/cones.tcl
ECO_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

ECO_ENV = ECO_LIST_DIR=$(abspath $(ECO_LAYOUT)) FLOW_SDC_PATH=$(FLOW_SDC) SHIFT_SDC_PATH=$(SHIFT_SDC)
ECO_RUN = $(ECO_ENV) $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=

.PHONY: eco-registers eco-layout eco-grt eco-report eco-layout-all

# $(call eco_stamp,NAME,FILES): the stamp is rewritten only when the files'
# content differs, so a stage reruns only on a real change of its inputs.
define eco_stamp
$(ECO_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco stage $(1): inputs changed"; fi
endef

# CHANGED REGISTERS
# The released and the patched netlists are compared register by register,
# paired by name, and the registers whose next state differs are the ECO's.
# The comparison must fail, because the RTL did change.
ECO_EQUIV := $(ECO_LAYOUT)/equiv-registers
$(eval $(call eco_stamp,registers,$(SYNTH_NETLIST) $(ECO_NETLIST) tools/hooks/eco_registers.yaml tools/hooks/eco_registers.py))

$(ECO_CHANGED): $(ECO_STAMPS)/registers.sum $(EQUIV_REFERENCE)
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in $(@D)
	cp $(SYNTH_NETLIST) $(ECO_EQUIV)/in/released.v
	cp $(ECO_NETLIST) $(ECO_EQUIV)/in/patched.v
	cp $(EQUIV_REFERENCE).boxes $(ECO_EQUIV)/in/
	sed -e "s|@LIBRARIES@|$(EQUIV_LIBRARY_LIST)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/hooks/eco_registers.yaml > $(ECO_EQUIV)/job.yaml
	@status=0; ( $(call equiv_run,$(ECO_EQUIV)) ) || status=$$?; \
	    [ $$status -eq 1 ] || { echo "eco-registers: the netlists must differ (exit 1), exit $$status"; exit 1; }
	$(PYTHON) tools/hooks/eco_registers.py $(ECO_EQUIV)/report.json > $@.new
	mv $@.new $@
	cat $@

eco-registers: $(ECO_CHANGED)

$(ECO_CONES): $(ECO_CHANGED) $(ECO_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_NETLIST) --registers $(ECO_CHANGED) --lef $(ECO_LEFS) --out $@.new \
	    | tee $(ECO_LAYOUT)/cones.log
	mv $@.new $@

# STAGES
$(eval $(call eco_stamp,cones,$(ECO_START) $(ECO_CONES) flow/eco_cones.tcl))
$(eval $(call eco_stamp,place,$(ECO_RESULTS)/eco_1_cones.odb flow/eco_place.tcl $(FLOW_SDC)))

ECO_LISTS := $(addprefix $(ECO_LAYOUT)/,cells_added.txt cells_removed.txt cells_reused.txt nets_touched.txt)

$(ECO_RESULTS)/eco_1_cones.odb $(ECO_LISTS) &: $(ECO_STAMPS)/cones.sum
	ECO_START_ODB=$(abspath $(ECO_START)) ECO_CONES=$(abspath $(ECO_CONES)) \
	    $(ECO_RUN)$(abspath flow/eco_cones.tcl) RUN_LOG_NAME_STEM=eco_1_cones

$(ECO_RESULTS)/eco_2_place.odb $(ECO_LAYOUT)/fillers.txt &: $(ECO_STAMPS)/place.sum
	$(ECO_RUN)$(abspath flow/eco_place.tcl) RUN_LOG_NAME_STEM=eco_2_place

$(eval $(call eco_stamp,grt,$(ECO_RESULTS)/eco_2_place.odb $(ECO_LAYOUT)/nets_touched.txt flow/eco_global_route.tcl))

$(ECO_RESULTS)/eco_3_grt.odb: $(ECO_STAMPS)/grt.sum
	$(ECO_RUN)$(abspath flow/eco_global_route.tcl) RUN_LOG_NAME_STEM=eco_3_grt

# TIMING
# $(call eco_timing,ODB,PARASITICS,OUT) times a layout in each mode, one
# session a mode, and writes the figures of both into OUT.
define eco_timing
mkdir -p $(dir $(3))
for mode in func shift; do \
    sdc=$(FLOW_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
    ECO_TIMING_ODB=$(1) ECO_TIMING_PARASITICS=$(2) ECO_TIMING_SDC=$$sdc ECO_TIMING_MODE=$$mode \
        ECO_TIMING_OUT=$(abspath $(basename $(3)))_$$mode.txt \
        $(ECO_RUN)$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=eco_timing_$(notdir $(basename $(3)))_$$mode \
        > /dev/null || exit 1; \
done
cat $(basename $(3))_func.txt $(basename $(3))_shift.txt > $(3)
endef

ECO_TIMING := $(ECO_LAYOUT)/timing

$(ECO_TIMING)/base_grt.txt: $(ECO_START) flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call eco_timing,$(abspath $(ECO_START)),global_route,$@)

$(ECO_TIMING)/eco_grt.txt: $(ECO_RESULTS)/eco_3_grt.odb flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call eco_timing,$<,global_route,$@)

# The judgement at global route: no more overflow than the released layout,
# no new setup or hold miss, and the hold into bank 5's write data at the fast
# corner, the released layout's closest, no lower.
# Detailed routing starts only when it passes.
$(ECO_LAYOUT)/judge_grt.txt: $(ECO_TIMING)/base_grt.txt $(ECO_TIMING)/eco_grt.txt scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py judge --base $(ECO_TIMING)/base_grt.txt --eco $(ECO_TIMING)/eco_grt.txt \
	    --base-congestion $(REPORTS)/congestion.rpt --eco-congestion $(ECO_REPORTS)/eco_3_congestion.rpt --out $@.new
	mv $@.new $@

eco-grt: $(ECO_LAYOUT)/judge_grt.txt

$(eval $(call eco_stamp,route,$(ECO_RESULTS)/eco_3_grt.odb flow/eco_detail_route.tcl))

$(ECO_RESULTS)/eco_4_route.odb: $(ECO_STAMPS)/route.sum $(ECO_LAYOUT)/judge_grt.txt
	$(ECO_RUN)$(abspath flow/eco_detail_route.tcl) RUN_LOG_NAME_STEM=eco_4_route
	@$(call route_clean,$(ECO_REPORTS)/eco_4_route_drc.rpt)

# FILL AND FINAL VIEWS
# The filled layout is the variant's 6_1_fill.odb, so that the stock flow's
# final report and GDS merge write its DEF, netlist, SPEF and GDS as they do
# for the released layout.
$(eval $(call eco_stamp,fill,$(ECO_RESULTS)/eco_4_route.odb $(ECO_LAYOUT)/fillers.txt flow/eco_fill.tcl $(RESULTS)/6_final.sdc))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/fill.sum
	$(ECO_RUN)$(abspath flow/eco_fill.tcl) RUN_LOG_NAME_STEM=eco_5_fill
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

ECO_VIEWS := $(addprefix $(ECO_LAYOUT)/rha.,def gds v spef sdc)

$(ECO_VIEWS) &: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	for view in def gds v spef sdc; do cp $(ECO_RESULTS)/6_final.$$view $(ECO_LAYOUT)/rha.$$view; done

# The router draws no picture, so OpenROAD draws the ECO's DEF. It runs with its
# GUI on an offscreen display, because highlighting needs the GUI.
$(ECO_LAYOUT)/rha.png: $(ECO_LAYOUT)/rha.def flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(abspath $(ECO_RESULTS)/6_final.def) IMAGE_FILE=$(abspath $@) \
	    $(ECO_RUN)$(abspath flow/eco_image.tcl) RUN_LOG_NAME_STEM=eco_6_image OPENROAD_EXE=$(PICTURE_EXE) OR_ARGS=-gui

# The router's own timing on extracted wires, before and after, as the flow's
# ECO rounds time the released layout.
$(ECO_TIMING)/base_final.txt: $(ECO_START) flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call eco_timing,$(abspath $(ECO_START)),extracted,$@)

$(ECO_TIMING)/eco_final.txt: $(ECO_LAYOUT)/rha.def flow/eco_timing.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(call eco_timing,$(abspath $(ECO_RESULTS)/6_final.odb),extracted,$@)

# REPORT
# Cells, nets and slack against the released layout, and the names of the
# removed logic cells, which the sign-off configuration's frozen check excepts.
# Fillers are not listed: the fill stage puts back every released filler that
# no new cell covers, and the check does not count fill.
ECO_REPORT := $(ECO_LAYOUT)/eco_report.txt

$(ECO_REPORT) $(ECO_LAYOUT)/removed_cells.txt &: $(ECO_LAYOUT)/rha.def $(ECO_TIMING)/base_final.txt $(ECO_TIMING)/eco_final.txt \
        $(ECO_CHANGED) scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py report --base-def $(RESULTS)/6_final.def --eco-def $(ECO_LAYOUT)/rha.def \
	    --base-timing $(ECO_TIMING)/base_final.txt --eco-timing $(ECO_TIMING)/eco_final.txt --registers $(ECO_CHANGED) \
	    --out $(ECO_REPORT) --removed $(ECO_LAYOUT)/removed_cells.txt

eco-layout: $(ECO_VIEWS) $(ECO_LAYOUT)/rha.png

eco-report: $(ECO_REPORT)

eco-layout-all: eco-layout eco-report

# PLANTED FAULTS
# The judgement must stop a layout with more overflow, a new setup miss and a
# lower hold into bank 5, the register list a comparison cut short, and the
# placement stage new nets over a slew limit of 5 ps.
ECO_CASES  := tests/cases
ECO_FAULTY := $(FLOW_BUILD)/results/asap7/rha/eco_faulty

.PHONY: eco-checks-bad
eco-checks-bad: $(ECO_RESULTS)/eco_1_cones.odb
	@mkdir -p $(ECO_LAYOUT) $(ECO_FAULTY)
	@status=0; $(PYTHON) scripts/eco_report.py judge --base $(ECO_CASES)/eco_judge/base.txt --eco $(ECO_CASES)/eco_judge/eco.txt \
	    --base-congestion $(ECO_CASES)/eco_judge/base_congestion.rpt --eco-congestion $(ECO_CASES)/eco_judge/eco_congestion.rpt \
	    --out $(ECO_LAYOUT)/judge_bad.txt > /dev/null || status=$$?; \
	    [ $$status -eq 1 ] || { echo "eco-checks-bad: the faulty layout was judged with exit $$status, expected 1"; exit 1; }; \
	    while read -r pattern; do grep -q -- "$$pattern" $(ECO_LAYOUT)/judge_bad.txt \
	        || { echo "eco-checks-bad: no line matches '$$pattern'"; exit 1; }; done < $(ECO_CASES)/eco_judge/expected
	@status=0; $(PYTHON) tools/hooks/eco_registers.py $(ECO_CASES)/eco_registers/truncated.json > $(ECO_LAYOUT)/registers_bad.out 2>&1 \
	    || status=$$?; \
	    [ $$status -ne 0 ] || { echo "eco-checks-bad: a comparison cut short gave a register list"; exit 1; }; \
	    grep -q -f $(ECO_CASES)/eco_registers/expected $(ECO_LAYOUT)/registers_bad.out \
	        || { echo "eco-checks-bad: no message that the comparison was cut short"; exit 1; }
	@cp $(ECO_RESULTS)/eco_1_cones.odb $(ECO_FAULTY)/
	@if ECO_LIST_DIR=$(ECO_FAULTY) FLOW_SDC_PATH=$(abspath $(ECO_CASES)/eco_limits/tight.sdc) $(ORFS) run FLOW_VARIANT=eco_faulty \
	        RUN_SCRIPT=$(abspath flow/eco_place.tcl) RUN_LOG_NAME_STEM=eco_2_place > $(ECO_FAULTY)/place.out 2>&1; then \
	    echo "eco-checks-bad: the placement stage passed new nets over their slew limit"; exit 1; fi
	@grep -q "nets of the new cells break their limits" $(ECO_FAULTY)/place.out \
	    || { echo "eco-checks-bad: the placement stage failed for another reason, see $(ECO_FAULTY)/place.out"; exit 1; }
	@echo "eco-checks-bad: every planted fault was found"
