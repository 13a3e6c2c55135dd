# -----------------------------------------------------------------------------
# config.mk : layout settings of the low-power release
# -----------------------------------------------------------------------------

# The settings of release 1.0, with the values below in their place.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

LP_DIR = $(PROJECT_DIR)/flow/lp

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core of release 1.0 (2,460.96 x 2,460.78 um), given in sites and rows
# because the netlist no longer sizes it.
export PRE_FLOORPLAN_TCL = $(LP_DIR)/floorplan.tcl
export CORE_SITES        = 5127
export CORE_ROWS         = 651
