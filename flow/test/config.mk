# -----------------------------------------------------------------------------
# config.mk : layout settings of release 1.4
# -----------------------------------------------------------------------------

# The settings of the 1.3 base with the spare plan of release 1.4, and the
# values below in their place.
TEST_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

include $(TEST_CONFIG_DIR)../spare/config.mk
include $(TEST_CONFIG_DIR)spares.mk

# -----------------------------------------------------------------------------
# Spare plan
# -----------------------------------------------------------------------------

# The rules of the 1.3 plan on the global placement of this netlist. The
# count is the one that the placement gave, and where a later placement
# gives another, the flow writes that count to SPARE_COUNT_RECORD and goes
# on instead of stopping.
export SPARE_GROUPS = 44

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The shift constraints of 1.4 time rst_n as a tester input. Hold repair in
# the capture mode's constraints follows that of the shift mode, with the
# same margins.
export SHIFT_SDC   = $(PROJECT_DIR)/constraints/badlands_test_shift.sdc
export CAPTURE_SDC = $(PROJECT_DIR)/constraints/badlands_capture.sdc
