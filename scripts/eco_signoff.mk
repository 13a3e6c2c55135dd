# -----------------------------------------------------------------------------
# eco_signoff.mk : sign-off, own checks and hand-off of release 1.1
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/eco.mk. The own checks and the
# hand-off of 1.1 are those of 1.0, run in a make of their own whose command
# line names the ECO layout, the patched RTL and folders under build/eco.
# Make hands those names on to every make below it, the extraction of the
# parasitics included. Only the floorplan of 1.0 is read from its build,
# since the ECO keeps it.

ECO_NAME      := $(TOP)_eco1

ECO_PATHS      = FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
                 FINAL_DEF=$(ECO_RESULTS)/6_final.def \
                 FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
                 FINAL_GDS=$(ECO_RESULTS)/$(TOP).gds \
                 SCAN_REPORT=$(ECO_RESULTS)/scan_chains.tsv \
                 UTILIZATION_NETLIST=$(ECO)/synth/$(TOP).synth.v \
                 FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def \
                 RTL_FILES="$(ECO_RTL_FILES)" \
                 CHECKS_DIR=$(ECO)/checks \
                 HANDOFF=$(ECO)/handoff \
                 BANK_TABLE=runs/bank_distance_eco1.rst

ECO_MAKE       = $(MAKE) --no-print-directory $(ECO_PATHS)

# -----------------------------------------------------------------------------
# Own checks and hand-off on the ECO layout
# -----------------------------------------------------------------------------

# Each target NAME of 1.0 below runs on the ECO layout as NAME-eco. Like
# those of 1.0, none remakes the layout, and a missing file fails the check.
ECO_TARGETS   := own-checks test-own-checks $(OWN_CHECKS) $(addprefix test-,$(OWN_CHECKS)) \
                 handoff handoff-check test-handoff-check

.PHONY: signoff-eco $(addsuffix -eco,$(ECO_TARGETS))

$(addsuffix -eco,$(ECO_TARGETS)): %-eco: $(ECO_DESIGN)
	@$(ECO_MAKE) $*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-eco: $(ECO_RESULTS)/$(TOP).gds $(ECO_DESIGN)
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO_NAME) \
	    > $(BUILD)/signoff/$(ECO_NAME).log 2>&1 || status=1; \
	tail -n 60 $(BUILD)/signoff/$(ECO_NAME).log; \
	$(ECO_MAKE) own-checks || status=1; \
	exit $$status
