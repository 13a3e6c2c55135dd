# -----------------------------------------------------------------------------
# config.mk : layout settings of the spare-cell base
# -----------------------------------------------------------------------------

# The settings of release 1.2, with the values below in their place.
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

SPARE_DIR = $(PROJECT_DIR)/flow/spare

# -----------------------------------------------------------------------------
# Spare plan
# -----------------------------------------------------------------------------

# Groups on a 250 um grid wherever standard cells cover a tenth of a tile,
# and three more along the registers of each control unit. The count is the
# plan's, so a placement that gives another count stops the flow.
export SPARE_GROUP_TABLE    = $(SPARE_DIR)/group.tsv
export SPARE_GROUPS         = 42
export SPARE_PITCH          = 250
export SPARE_TILE_DENSITY   = 0.10
export SPARE_CONTROL_GROUPS = 3
export SPARE_CONTROL_UNITS  = u_core.u_command core_clk u_core.u_sweep core_clk u_core.u_host host_clk
export SPARE_HALO_MARGIN    = 10

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The groups go in after global placement and before the chains are
# stitched, so that their flip-flops join the chains by place.
export POST_GLOBAL_PLACE_TCL = $(SPARE_DIR)/place_spares.tcl
