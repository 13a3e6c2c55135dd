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

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

export POST_CTS_TCL           = $(LP_DIR)/cts_repair.tcl
export POWER_RECOVERY_PERCENT = 0
export POWER_RECOVERY_MARGIN  = 0.8

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export FASTROUTE_TCL   = $(LP_DIR)/route_layers.tcl
export CLOCK_MIN_LAYER = Metal4
export CLOCK_MAX_LAYER = Metal5

# Shift-mode input hold: the tester's 2.0 ns of the shift constraints, and
# the margin that the hold repair keeps above it at the input ports for the
# fill bar of +0.10 ns (fill took up to 0.17 ns on the grade).
export SHIFT_INPUT_DELAY_MIN   = 2.0
export SHIFT_INPUT_HOLD_MARGIN = 0.20
