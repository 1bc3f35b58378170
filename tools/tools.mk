# TOOLS
SYNTH := /usr/local/bin/gatesyn
PNR := /usr/local/bin/laypnr
SIM := /usr/local/bin/poppy
EQUIV := /usr/local/bin/eqcheck
export OPENROAD_EXE := $(PNR)

TOOL_THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM

# RTL SOURCES
# design.json lists the sources in reading order. Without it, packages go first.
RTL_FILES ?= $(or $(shell test -f design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
                  $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
# EB_DEPTH is set in the RTL. Give it here only to try another depth.
EB_DEPTH ?=

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth equiv-synth equiv-placed equiv-fault sim-tb FORCE
FORCE:

# Stamps change only when their content does, so a touched file with the same content
# starts nothing again.
define update_stamp
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rha.v
SYNTH_SDC := $(SYNTH_DIR)/rha.sdc
FUNC_SDC := constraints/rha_func.sdc
SYNTH_SLVT ?= 1
SYNTH_WORDS = -netlist $(SYNTH_NETLIST) -stages $(SYNTH_DIR)/stages -reports $(SYNTH_DIR)/reports \
              -sdc $(FUNC_SDC) -platform $(PLATFORM_DIR) -threads $(TOOL_THREADS) -slvt $(SYNTH_SLVT) \
              $(if $(EB_DEPTH),-parameter EB_DEPTH=$(EB_DEPTH))

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl; echo "$(SYNTH_WORDS)"; } > $@.new
	$(update_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_WORDS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[02]\]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/reports/summary.txt

$(SYNTH_SDC): $(SYNTH_NETLIST)
	cp $(FUNC_SDC) $@

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so each job
# runs in the real folder behind build/ with its inputs in in/. Scan outputs leave both
# designs, because the RTL drives them otherwise than the stitched chains do. Where the
# reference findings name an x of the RTL, the netlist may take any value there. Only exit 0
# counts as a proof.
EQUIV_BUDGET_S ?= 3600
EQUIV_REFERENCE := $(SYNTH_DIR)/reference/rha_ref.v
EQUIV_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                  $(LIBRARY_DIR)/fakeram_256x64.lib $(LIBRARY_DIR)/fakeram_256x128.lib
EQUIV_LIBRARY_LIST = [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBRARIES),'$(realpath $(lib))')))]
SCAN_OUTPUTS := scan_out
PLACED_NETLIST ?=
EQUIV_PLACED_DIR ?= $(SYNTH_DIR)/equiv-placed

$(SYNTH_DIR)/reference.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum $(RTL_FILES); echo "EB_DEPTH=$(EB_DEPTH) $(SCAN_OUTPUTS)"; } > $@.new
	$(update_stamp)

$(EQUIV_REFERENCE): $(SYNTH_DIR)/reference.sha256
	@mkdir -p $(@D)
	$(SYNTH) ref --top rha $(addprefix --lib ,$(EQUIV_LIBRARIES)) $(if $(EB_DEPTH),-G EB_DEPTH=$(EB_DEPTH)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $@.findings -o $@ $(RTL_FILES) \
	    > $(@D)/ref.log 2>&1 || { tail -n 40 $(@D)/ref.log; exit 1; }

# $(call equiv_inputs,FOLDER,NETLIST) and $(call equiv_run,FOLDER)
define equiv_inputs
rm -rf $(1)
mkdir -p $(1)/in
cp $(EQUIV_REFERENCE) $(EQUIV_REFERENCE).boxes $(1)/in/
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
$(PYTHON) tools/drop_outputs.py $(2) $(1)/in/rha_net.v rha $(SCAN_OUTPUTS)
golden_x=free; grep -q '^x ' $(EQUIV_REFERENCE).findings && golden_x=dont_care; \
sed -e "s|@LIBRARIES@|$(EQUIV_LIBRARY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/equiv_job.yaml > $(1)/job.yaml
endef

define equiv_run
cd -P $(1) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    tail -n 3 eqcheck.out | cut -c 1-400; echo "equivalence exit $$status"; exit $$status
endef

equiv-synth: $(SYNTH_NETLIST) $(EQUIV_REFERENCE)
	$(call equiv_inputs,$(SYNTH_DIR)/equiv-synth,$(SYNTH_NETLIST))
	$(call equiv_run,$(SYNTH_DIR)/equiv-synth)

equiv-placed: $(EQUIV_REFERENCE) $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" && test -f "$(PLACED_NETLIST)" \
	    || { echo "equiv-placed: set PLACED_NETLIST to the netlist written by the layout flow"; exit 1; }
	$(call equiv_inputs,$(EQUIV_PLACED_DIR),$(PLACED_NETLIST))
	$(call equiv_run,$(EQUIV_PLACED_DIR))

# The same job on a copy of the netlist with res_data[0] and res_data[1] swapped must not
# pass. The checker seldom finds a trace for a fault in this mode and then ends with no
# answer (exit 2) at its budget, so that counts as caught too.
FAULT_SWAP := s/(res_data\[0\])/(res_data_swap)/; s/(res_data\[1\])/(res_data[0])/; s/(res_data_swap)/(res_data[1])/

equiv-fault: EQUIV_BUDGET_S = 300
equiv-fault: $(SYNTH_NETLIST) $(EQUIV_REFERENCE)
	$(call equiv_inputs,$(SYNTH_DIR)/equiv-fault,$(SYNTH_NETLIST))
	sed -i -e '$(FAULT_SWAP)' $(SYNTH_DIR)/equiv-fault/in/rha_net.v
	@status=0; ( $(call equiv_run,$(SYNTH_DIR)/equiv-fault) ) || status=$$?; \
	    case $$status in \
	    1|2) echo "equiv-fault: the swapped netlist was refused (exit $$status)";; \
	    *) echo "equiv-fault: the swapped netlist was not refused (exit $$status)"; exit 1;; esac

# SIMULATION
# Four-state runs. $(call SIM_RUN,TOP,SOURCES,PLUSARGS) for RTL and
# $(call SIM_NETLIST_RUN,TOP,SOURCES,PLUSARGS) for a netlist with the kit's cell models.
SIM_SEED ?= 1
# The kit's memory models OR each write into the old word, so the runs use copies
# with a plain write, made at run time.
SIM_MACRO_DIR := build/sim/macros
SIM_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                   $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v

$(SIM_MACRO_DIR)/%.v: $(PLATFORM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@
# The models written from Liberty leave the clock gates out, and the kit's Verilog
# has them for RVT only, so the LVT and SLVT gates of a layout get renamed copies.
SIM_ICG_MODELS := $(SIM_MACRO_DIR)/icg_models.v
SIM_NETLIST_MODELS := $(SYNTH_DIR)/cell_models.v $(SIM_ICG_MODELS)

$(SIM_ICG_MODELS): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
	@mkdir -p $(@D)
	for vt in L SL; do awk '/^module ICG/,/^endmodule/' $< | sed -e "s/_ASAP7_75t_R /_ASAP7_75t_$$vt /"; done > $@
SIM_RUN = $(SIM) sim --top $(1) --seed $(SIM_SEED) --threads $(TOOL_THREADS) -nospecify $(addprefix -v ,$(SIM_CELL_MODELS)) $(2) $(3)
SIM_NETLIST_RUN = $(SIM) sim --top $(1) --seed $(SIM_SEED) --threads $(TOOL_THREADS) -nospecify \
                  $(addprefix -v ,$(SIM_NETLIST_MODELS) $(SIM_CELL_MODELS)) $(2) $(3)

TB_TOP ?= rha_tb
TB_FILES ?= tb/rha_tb.sv
TB_TEST ?= align

SIM_LOG_DIR ?= $(SYNTH_DIR)/sim

# A bench run passes only if the simulator exits 0 and the last line is BENCH PASS.
sim-tb: $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@mkdir -p $(SIM_LOG_DIR)
	$(call SIM_RUN,$(TB_TOP),$(RTL_FILES) $(TB_FILES),+test=$(TB_TEST) +period_ns=0.941) > $(SIM_LOG_DIR)/$(TB_TEST).log 2>&1; \
	    status=$$?; tail -n 3 $(SIM_LOG_DIR)/$(TB_TEST).log; \
	    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_LOG_DIR)/$(TB_TEST).log)" = "BENCH PASS" ]

$(SYNTH_DIR)/cell_models.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) models $(addprefix --lib ,$(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(EQUIV_LIBRARIES))) -o $@ \
	    > $(SYNTH_DIR)/models.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/models.log; exit 1; }

# UNIT BENCHES AND THE PLANTED BENCH FAULT
# The front end's and the core's own benches, and the top-level bench on its
# deliberately wrong case, which must fail.
UNIT_FRONT_FILES := rtl/rha_sync.sv rtl/rha_reset_sync.sv rtl/rha_clock_gate.sv rtl/rha_lane.sv rtl/rha_align.sv \
                    tests/unit/rha_front_tb.sv
UNIT_CORE_FILES := rtl/rha_core.sv rtl/rha_decode.sv rtl/rha_dispatch.sv rtl/rha_bank.sv rtl/rha_collect.sv \
                   rtl/rha_status.sv rtl/rha_sram_256x64.sv rtl/rha_sram_256x128.sv rtl/rha_clock_gate.sv \
                   tests/unit/rha_core_tb.sv

.PHONY: unit-benches bench-bad

unit-benches: $(SIM_MACRO_DIR)/fakeram_256x64.v $(SIM_MACRO_DIR)/fakeram_256x128.v
	@mkdir -p $(SIM_LOG_DIR)
	$(call SIM_RUN,rha_front_tb,--timescale 1ns/1ps $(UNIT_FRONT_FILES),) > $(SIM_LOG_DIR)/unit_front.log 2>&1; \
	    status=$$?; tail -n 2 $(SIM_LOG_DIR)/unit_front.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS rha_front_tb' $(SIM_LOG_DIR)/unit_front.log
	$(call SIM_RUN,rha_core_tb,--timescale 1ns/1ps $(UNIT_CORE_FILES),+test=all +seed=1) > $(SIM_LOG_DIR)/unit_core.log 2>&1; \
	    status=$$?; tail -n 2 $(SIM_LOG_DIR)/unit_core.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_LOG_DIR)/unit_core.log)" = "BENCH PASS" ]

bench-bad:
	@mkdir -p $(SIM_LOG_DIR)
	@if $(MAKE) --no-print-directory sim-tb TB_TEST=bad_count > $(SIM_LOG_DIR)/bad_count.out 2>&1; then \
	    echo "bench-bad: the wrong case passed"; exit 1; fi
	@grep -q 'BENCH FAIL' $(SIM_LOG_DIR)/bad_count.log && echo "bench-bad: the wrong case failed as expected"

# UNIT SIZES
# A second synthesis of the same RTL with every module kept, only for the specification's
# size table. The layout is built from the flat netlist above. The build must drop no
# constraint, or the crossings would be timed as ordinary paths.
UNITS_DIR = $(SYNTH_DIR)/units
UNITS_TABLE = $(UNITS_DIR)/units.csv
UNITS_WORDS = $(patsubst $(SYNTH_DIR)/%,$(UNITS_DIR)/%,$(SYNTH_WORDS)) -units $(UNITS_TABLE)

.PHONY: synth-units
synth-units: $(UNITS_TABLE)

$(UNITS_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synth_units.tcl; echo "$(UNITS_WORDS)"; } > $@.new
	$(update_stamp)

$(UNITS_TABLE): $(UNITS_DIR)/inputs.sha256
	@rm -rf $@ $(UNITS_DIR)/stages
	$(SYNTH) tools/synth_units.tcl $(UNITS_WORDS) $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -n 40 $(UNITS_DIR)/synth.log; exit 1; }
	@if grep -E '\[SDC-002\]' $(UNITS_DIR)/synth.log; then rm -f $@; echo "synth-units: a constraint was dropped"; exit 1; fi
	@cat $(UNITS_DIR)/reports/summary.txt
