# -----------------------------------------------------------------------------
# config.mk : layout settings of the 110 MHz grade
# -----------------------------------------------------------------------------

# The settings of release 1.0, with the values below in their place.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

GRADE_DIR = $(PROJECT_DIR)/flow/grade_110

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_DIR)/constraints/badlands_110_flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/badlands_110_flow.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/floorplan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/read_registers.tcl
