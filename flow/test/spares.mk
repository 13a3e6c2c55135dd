# -----------------------------------------------------------------------------
# spares.mk : spare plan of release 1.4
# -----------------------------------------------------------------------------

# The groups of the 1.3 plan, whose settings come first, with a low tie for
# every spare input and each group's logic spares and ties in one fixed
# block. Included by a layout's settings after those of the 1.3 base.
SPARE_TEST_DIR = $(PROJECT_DIR)/flow/test

export SPARE_GROUP_TABLE = $(SPARE_TEST_DIR)/group.tsv

# A block is at most this wide, in rows of the core, and stands within the
# search distance of its group's place.
export SPARE_BLOCK_WIDTH = 20
export SPARE_SEARCH      = 60

export POST_GLOBAL_PLACE_TCL = $(SPARE_TEST_DIR)/place_spares.tcl
export POST_DETAIL_ROUTE_TCL = $(SPARE_TEST_DIR)/spare_release.tcl

# The spare flip-flops are held from the end of the tree on, before the
# layout's own repair after it, which is kept as it was set.
export SPARE_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL        = $(SPARE_TEST_DIR)/spare_flops.tcl
