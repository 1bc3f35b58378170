# SPARE CELL CHECKS
# The spare layout is held to flow/spares.toml by the floorplan checker. Only
# the scan and spare checks apply to the routed views, because the outline's
# utilization is set for the placed netlist and misreads a routed one.
SPARE_CHECKS := build/spare/checks
SPARE_BAD    := tests/cases/spare_bad
STA          ?= sta

SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --config $(CONFIG) --platform $(FLOW_HOME)/platforms/asap7 --only-spares

.PHONY: spare-check spare-check-bad wire-cost

# The check reads the views as they stand and never starts the layout stage.
spare-check:
	@test -f $(SPARE_LAYOUT)/rha.def -a -f $(SPARE_LAYOUT)/rha.v \
	    || { echo "spare-check: no $(SPARE_LAYOUT)/rha.def or rha.v, make spare-layout first"; exit 1; }
	@mkdir -p $(SPARE_CHECKS)
	@status=0; $(SPARE_CHECK) --def $(SPARE_LAYOUT)/rha.def --netlist $(SPARE_LAYOUT)/rha.v --spares $(SPARE_PLAN) \
	    > $(SPARE_CHECKS)/spare_check.out 2>&1 || status=$$?; \
	    cat $(SPARE_CHECKS)/spare_check.out; exit $$status

# The faulty case has island east missing and one spare input left open.
spare-check-bad:
	@mkdir -p $(SPARE_CHECKS)
	@status=0; $(SPARE_CHECK) --def $(SPARE_BAD)/rha.def --netlist $(SPARE_BAD)/rha.v --spares $(SPARE_BAD)/spares.toml \
	    > $(SPARE_CHECKS)/spare_bad.out 2>&1 || status=$$?; \
	    cat $(SPARE_CHECKS)/spare_bad.out; \
	    [ $$status -eq 1 ] || { echo "spare-check-bad: exit $$status, expected 1"; exit 1; }
	@while read -r check; do \
	    grep -q "^FAIL $$check:" $(SPARE_CHECKS)/spare_bad.out \
	        || { echo "spare-check-bad: the check '$$check' let the faulty layout pass"; exit 1; }; \
	done < $(SPARE_BAD)/expected
	@echo "spare-check-bad: every planted fault was found"

# WIRE COST
build/spare/wire_cost.txt: scripts/wire_cost.tcl
	@mkdir -p $(@D)
	WIRE_COST_DIR=build/spare/wire_cost PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    timeout 600 $(STA) -no_init -no_splash -exit scripts/wire_cost.tcl > $@.new 2>&1 \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

wire-cost: build/spare/wire_cost.txt
	@cat $<
