# 1.25 GHz GRADE
# The base grade's settings (flow/config.mk) with the grade's own floorplan:
# the release 1.0 core box and macro origins as fixed figures, and the release
# 1.2 spare islands placed with the design before detailed placement. The
# grade's build folder, netlist and SDC come from make's command line
# (mk/g1250.mk), so nothing here writes where the base grade reads.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# GRADE FLOORPLAN
# The outline script writes the fixed die and core boxes to the files that
# DIE_AREA and CORE_AREA read, and the macro script places every SRAM at its
# release 1.0 origin.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_1250.tcl

# GRADE PLACEMENT
# Legalization takes the spare islands with the design. The plan is the
# release 1.2 one (flow/spares.toml), written as Tcl by make.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_1250.tcl
export SPARE_PLAN_TCL      ?= $(WORK_HOME)/spares/plan.tcl

# ECO ROUNDS
# Release 2.0 was routed without the lane-input clean-up, and keeps it off so
# that its layout rebuilds unchanged.
export ECO_FUNC_LANE_INPUTS = 0
