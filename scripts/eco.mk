# -----------------------------------------------------------------------------
# eco.mk : release 1.1, the error interrupt as a functional ECO
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/checks.mk. The released RTL, bench
# and model stay as they are. The patches in eco/ are applied to copies in
# build/eco/src, and build/eco/design.json names the copies in place of the
# files they replace.

ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO)/design.json

# The files that a patch set can copy, so that a change of a released file
# renews every patched copy.
PATCH_ORIGINALS := $(wildcard rtl/*.v tb/*.sv model/*.py)

# What synthesis of a patched copy reads: the released RTL, the patches that
# change it and the list of files. A netlist takes these as prerequisites and
# its copies as an order-only one, so that a bench or model change renews the
# copies alone and no netlist or layout after them: PATCHES
PATCHED_RTL = $(wildcard rtl/*.v) $(shell grep -l '^+++ b/rtl/' $(1) /dev/null) design.json scripts/eco_design.py

.PHONY: eco-sources

# Patched copies
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(PATCH_ORIGINALS) design.json scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    for file in $$(sed -nE 's/^\+\+\+ b\/(\S+).*/\1/p' $$patch); do \
	        test -e $(ECO_SRC)/$$file || install -D -m 644 $$file $(ECO_SRC)/$$file; \
	    done; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch \
	        || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(patsubst $(CURDIR)/%,%,$(ECO_SRC)) > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The netlist gives the new logic and its register names, and is the
# reference of the ECO layout's equivalence.
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(call PATCHED_RTL,$(ECO_PATCHES)) constraints/badlands_flow.sdc tools/synth.tcl tools/tools.mk \
                 | $(ECO_DESIGN)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call SYNTH_CMD,$(TOP),constraints/badlands_flow.sdc,$(ECO_SYNTH_DIR),$(NUM_CORES),$(ECO_RTL_FILES)) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# ECO layout
# -----------------------------------------------------------------------------

# The stage starts from the routed database of 1.0 and its chain record, and
# leaves a routed database in build/eco/results, from which the layout flow's
# own finishing steps make the final database, its DEF and netlist, and the
# GDS. The whole 1.0 layout is built first, for its seal ring.
ECO_FLOW      := $(ECO)/flow
ECO_RESULTS   := $(ECO)/results
ECO_FLOW_VARS  = DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) \
                 WORK_HOME=$(ECO_FLOW) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_FLOW)/logs \
                 REPORTS_DIR=$(ECO_FLOW)/reports OBJECTS_DIR=$(ECO_FLOW)/objects
ECO_GDS       := $(ECO_RESULTS)/$(TOP).gds

.PHONY: eco eco-route eco-finish check-floorplan-eco test-check-floorplan-eco eco-picture
eco: $(ECO_GDS)
eco-route: $(ECO_RESULTS)/5_route.odb
eco-finish: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/$(TOP).gds $(ECO_NETLIST) flow/eco_error_irq.tcl
	rm -rf $(ECO_RESULTS) $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/objects
	ECO_NETLIST=$(ECO_NETLIST) START_ODB=$(RESULTS)/5_route.odb CHAIN_IN=$(RESULTS)/scan_chains.tsv CHAIN_OUT=$(ECO_RESULTS)/scan_chains.tsv \
	ECO_REPORT=$(ECO_FLOW)/reports/eco_error_irq.txt OUT_ODB=$@ \
	    $(FLOW_MAKE) $(ECO_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/eco_error_irq.tcl RUN_LOG_NAME_STEM=eco_error_irq
	test -e $@
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb flow/finishing.mk
	rm -f $(ECO_RESULTS)/6_* $(ECO_FLOW)/logs/6_*
	$(FLOW_MAKE) $(ECO_FLOW_VARS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_GDS): $(ECO_RESULTS)/6_final.def flow/gds_fill.py
	rm -f $@ $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(FLOW_MAKE) $(ECO_FLOW_VARS) do-gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(ECO_RESULTS)/6_final.gds,$@,$(ECO_FLOW)/logs/6_2_gds_fill.log)

# -----------------------------------------------------------------------------
# Floorplan and scan check of the ECO layout
# -----------------------------------------------------------------------------

# The floorplan check reads the final DEF without its wiring, and must hold
# both chains with the new registers on them.
ECO_CHECK_DIR := $(ECO)/check-floorplan

check-floorplan-eco: $(ECO_RESULTS)/6_final.def scripts/strip_routes.awk
	mkdir -p $(ECO_CHECK_DIR)
	awk -f scripts/strip_routes.awk $< > $(ECO_CHECK_DIR)/final_unrouted.def
	tclsh scripts/check_floorplan.tcl $(ECO_CHECK_DIR)/final_unrouted.def flow/config.mk $(CHECK_LEFS)

# A copy with the scan input of the second new register of chain 0 cut
# from its net must break that chain.
test-check-floorplan-eco: $(ECO_RESULTS)/6_final.def scripts/strip_routes.awk
	mkdir -p $(ECO_CHECK_DIR)
	awk -f scripts/strip_routes.awk $< \
	    | sed -E 's/ \( u_core\.u_command\.error_irq_enable_q\\\[1\\\]\$$_DFFE_PN0P_ SCD \)//' > $(ECO_CHECK_DIR)/cut.def
	! grep -q 'error_irq_enable_q\\\[1\\\]$$_DFFE_PN0P_ SCD' $(ECO_CHECK_DIR)/cut.def
	status=0; tclsh scripts/check_floorplan.tcl $(ECO_CHECK_DIR)/cut.def flow/config.mk $(CHECK_LEFS) \
	    > $(ECO_CHECK_DIR)/cut.log || status=$$?; \
	test $$status -eq 1
	grep -F 'chain 0 breaks after u_core.u_command.error_irq_enable_q\[0\]$$_DFFE_PN0P_' $(ECO_CHECK_DIR)/cut.log

# -----------------------------------------------------------------------------
# Picture of the new cells
# -----------------------------------------------------------------------------

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def scripts/eco_picture.tcl
	DEF=$< IMAGE=$(ECO)/pictures/eco_cells.png PIXELS=600 LEFS="$(CHECK_LEFS)" \
	    $(call PICTURE_CMD,scripts/eco_picture.tcl)
	$(call SMALL_PICTURE,$(ECO)/pictures/eco_cells.png)
