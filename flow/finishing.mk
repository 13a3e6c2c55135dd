# -----------------------------------------------------------------------------
# finishing.mk : metal fill, final database and GDS settings
# -----------------------------------------------------------------------------

# The router's density fill of Metal1 to TopMetal2, on the platform's fill
# rules, goes into the final database. It knows the cells only by their
# abstracts and leaves the rows of filler cells and the gaps between routes
# empty, so the GDS step fills Metal1 to Metal5 once more from the drawn
# shapes (flow/gds_fill.py). That fill is in the GDS only, not in the DEF.
export USE_FILL            = 1

# The seal ring is drawn for the die of the final DEF and merged into the
# top cell with the cells' layouts.
export SEAL_GDS            = $(BUILD_DIR)/flow/objects/sealring.gds

export SKIP_REPORT_METRICS = 1

# The pad nets join each pad to its bond pad and chip terminal by overlapping
# shapes, with no routed wire, and the extractor refuses them as open. The
# final report therefore times on global-route estimates, and the parasitics
# come from sign-off's own extraction.
override export RCX_RULES =
