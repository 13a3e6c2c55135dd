# -----------------------------------------------------------------------------
# lp.mk : release 1.2, power recovery at 103 MHz
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/grade_110_eco.mk. Release 1.2 is the
# function of release 1.1 with clock gates on register groups that load on a
# shared enable. Its sources are the released RTL with the patches of eco/
# and then those of eco_lp/ applied to copies in build/lp/src. It is
# synthesized and laid out from the start with the settings of flow/lp on the
# floorplan of 1.0. Everything it builds lies in build/lp.

LP            := $(BUILD)/lp
LP_NAME       := $(TOP)_lp
LP_SRC        := $(LP)/src
LP_PATCHES    := $(sort $(wildcard eco_lp/*.patch))
LP_DESIGN     := $(LP)/design.json
LP_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_CONFIG     := $(CURDIR)/flow/lp/config.mk
LP_FUNC_SDC   := constraints/badlands_func.sdc
LP_FLOW_SDC   := constraints/badlands_flow.sdc

.PHONY: lp-sources synth-lp synth-lp-trial floorplan-lp place-lp cts-lp grt-lp route-lp finish-lp gds-lp layout-lp \
        reports-lp stage-report-lp pictures-lp power-sources-lp

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------

lp-sources: $(LP_DESIGN)

$(LP_DESIGN): $(ECO_PATCHES) $(LP_PATCHES) $(PATCH_ORIGINALS) design.json scripts/eco_design.py
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	for patch in $(ECO_PATCHES) $(LP_PATCHES); do \
	    for file in $$(sed -nE 's/^\+\+\+ b\/(\S+).*/\1/p' $$patch); do \
	        test -e $(LP_SRC)/$$file || install -D -m 644 $$file $(LP_SRC)/$$file; \
	    done; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(LP_SRC) < $$patch \
	        || { echo "lp-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(patsubst $(CURDIR)/%,%,$(LP_SRC)) > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The gates stand in the RTL and synthesis keeps them as instantiated.
LP_SYNTH_DIR := $(LP)/synth
LP_NETLIST   := $(LP_SYNTH_DIR)/$(TOP).synth.v

synth-lp: $(LP_NETLIST)

$(LP_NETLIST): $(call PATCHED_RTL,$(ECO_PATCHES) $(LP_PATCHES)) $(LP_FLOW_SDC) $(LP_SYNTH_FILES) | $(LP_DESIGN)
	mkdir -p $(LP_SYNTH_DIR)
	$(call LP_SYNTH_CMD,$(TOP),$(LP_FLOW_SDC),$(LP_SYNTH_DIR),$(NUM_CORES),$(LP_RTL_FILES),) \
	    > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(LP_SYNTH_DIR)/synth.log; exit 1; }

# The trial asks synthesis to turn register enables of the patched RTL of
# release 1.1 into clock gates, and keeps its register record, from which the
# gated bits are counted.
LP_TRIAL := $(LP)/trial

synth-lp-trial: $(LP_TRIAL)/registers.tsv

$(LP_TRIAL)/registers.tsv: $(call PATCHED_RTL,$(ECO_PATCHES)) $(LP_FLOW_SDC) $(LP_SYNTH_FILES) | $(ECO_DESIGN)
	rm -rf $(LP_TRIAL)
	mkdir -p $(LP_TRIAL)
	$(call LP_SYNTH_CMD,$(TOP),$(LP_FLOW_SDC),$(LP_TRIAL),$(NUM_CORES),$(ECO_RTL_FILES),$(LP_CLOCK_GATE)) \
	    > $(LP_TRIAL)/synth.log 2>&1 || { tail -n 20 $(LP_TRIAL)/synth.log; exit 1; }
	test -s $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LP_FLOW      := $(LP)/flow
LP_RESULTS   := $(LP_FLOW)/results
LP_FLOW_VARS  = DESIGN_CONFIG=$(LP_CONFIG) BUILD_DIR=$(LP) NUM_CORES=$(NUM_CORES) \
                WORK_HOME=$(LP_FLOW) RESULTS_DIR=$(LP_RESULTS) LOG_DIR=$(LP_FLOW)/logs \
                REPORTS_DIR=$(LP_FLOW)/reports OBJECTS_DIR=$(LP_FLOW)/objects \
                SYNTH_NETLIST_FILES=$(LP_NETLIST)
LP_KEEP       = -o $(LP_RESULTS)/1_2_yosys.v -o $(LP_RESULTS)/1_2_yosys.sdc
LP_SETTINGS   = $(LP_CONFIG) flow/config.mk
LP_GDS       := $(LP_RESULTS)/$(TOP).gds

# a DEF beside each database of a stage: STAGE
LP_DEFS = for odb in $(LP_RESULTS)/$(1)*.odb; do \
              ODB=$$odb DEF=$${odb%.odb}.def \
              $(call LAYOUT_CMD,scripts/write_def.tcl,$(LP_FLOW)/logs/$$(basename $${odb%.odb})_def.log) > /dev/null; \
          done

LP_FLOORPLAN_HOOKS = flow/lp/floorplan.tcl flow/lp/route_layers.tcl $(filter-out flow/floorplan.tcl,$(FLOORPLAN_HOOKS))

floorplan-lp: $(LP_RESULTS)/2_floorplan.def

$(LP_RESULTS)/2_floorplan.def: $(LP_NETLIST) $(LP_FLOORPLAN_HOOKS) $(LP_SETTINGS) $(LP_FUNC_SDC) $(LP_FLOW_SDC)
	rm -rf $(LP_FLOW)
	mkdir -p $(LP_FLOW)
	$(FLOW_MAKE) $(LP_FLOW_VARS) synth
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) floorplan
	$(call LP_DEFS,2_)

place-lp: $(LP_RESULTS)/3_place.def

$(LP_RESULTS)/3_place.def: $(LP_RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/host_group.tcl $(wildcard flow/lp/place*.tcl)
	rm -f $(LP_RESULTS)/3_*
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) place
	$(call LP_DEFS,3_)

cts-lp: $(LP_RESULTS)/4_cts.def

$(LP_RESULTS)/4_cts.def: $(LP_RESULTS)/3_place.def flow/clock_tree.mk flow/cts_repair.tcl flow/shift_hold.tcl \
                         flow/sram_hold.tcl constraints/badlands_shift.sdc $(wildcard flow/lp/cts*.tcl) \
                         flow/lp/shift_hold.tcl
	rm -f $(LP_RESULTS)/4_*
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) $(LP_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) $(LP_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/lp/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(LP_RESULTS)/4_2_shift_hold.odb $(LP_RESULTS)/4_cts.odb
	$(call LP_DEFS,4_)

grt-lp: $(LP_RESULTS)/5_1_grt.def

$(LP_RESULTS)/5_1_grt.def: $(LP_RESULTS)/4_cts.def flow/routing.mk flow/global_route.tcl
	rm -f $(LP_RESULTS)/5_* $(LP_RESULTS)/route.guide
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) $(LP_RESULTS)/5_1_grt.odb
	$(call LP_DEFS,5_1_grt)

route-lp: $(LP_RESULTS)/5_route.def

$(LP_RESULTS)/5_route.def: $(LP_RESULTS)/5_1_grt.def
	rm -f $(LP_RESULTS)/5_2_* $(LP_RESULTS)/5_3_* $(LP_RESULTS)/5_route.*
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) $(LP_RESULTS)/5_route.odb $(LP_RESULTS)/5_route.sdc
	$(call LP_DEFS,5_2_route)
	$(call LP_DEFS,5_route)

finish-lp: $(LP_RESULTS)/6_final.def

$(LP_RESULTS)/6_final.def: $(LP_RESULTS)/5_route.def flow/finishing.mk
	rm -f $(LP_RESULTS)/6_* $(LP_FLOW)/logs/6_*
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) $(LP_FLOW)/logs/6_report.log

gds-lp: $(LP_GDS)
layout-lp: $(LP_GDS)

$(LP_GDS): $(LP_RESULTS)/6_final.def flow/finishing.mk flow/gds_fill.py
	rm -f $@ $(LP_RESULTS)/6_1_merged.gds $(LP_RESULTS)/6_final.gds $(LP_FLOW)/objects/sealring.gds
	$(call SEAL_RING_CMD,$(LP_FLOW)/objects/sealring.gds,$(LP_RESULTS)/6_final.def)
	$(FLOW_MAKE) $(LP_FLOW_VARS) $(LP_KEEP) $(LP_RESULTS)/6_final.gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(LP_RESULTS)/6_final.gds,$@,$(LP_FLOW)/logs/6_2_gds_fill.log)

# -----------------------------------------------------------------------------
# Reports and pictures
# -----------------------------------------------------------------------------

reports-lp: $(LP_RESULTS)/3_place.def
	ODB=$(LP_RESULTS)/3_place.odb SDC=$(LP_FLOW_SDC) OUT=$(LP_FLOW)/reports FLOW_DIR=$(CURDIR)/flow \
	    SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_placed.tcl,$(LP_FLOW)/logs/placed_report.log) > /dev/null
	cat $(LP_FLOW)/reports/placed_summary.txt

LP_REPORT_STAGE ?= 5_1_grt

stage-report-lp: $(LP_RESULTS)/$(LP_REPORT_STAGE).def scripts/report_stage.tcl
	ODB=$(LP_RESULTS)/$(LP_REPORT_STAGE).odb SDC=$(LP_FLOW_SDC) OUT=$(LP_FLOW)/reports/$(LP_REPORT_STAGE) \
	    FLOW_DIR=$(CURDIR)/flow SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_stage.tcl,$(LP_FLOW)/logs/$(LP_REPORT_STAGE)_report.log) > /dev/null
	cat $(LP_FLOW)/reports/$(LP_REPORT_STAGE)/summary.txt

LP_PICTURE_STAGE ?= 3_place

pictures-lp: $(LP_RESULTS)/$(LP_PICTURE_STAGE).def scripts/pictures.tcl
	DEF=$< IMAGE=$(LP_FLOW)/pictures/$(LP_PICTURE_STAGE).png \
	    CONGESTION_IMAGE=$(LP_FLOW)/pictures/$(LP_PICTURE_STAGE)_congestion.png \
	    PIXELS=$(PICTURE_PIXELS) LEFS="$(CHECK_LEFS)" ROUTING_LAYERS=Metal1-Metal5 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(LP_FLOW)/pictures/$(LP_PICTURE_STAGE).png)
	$(call SMALL_PICTURE,$(LP_FLOW)/pictures/$(LP_PICTURE_STAGE)_congestion.png)

# The [power] sources of the sign-off configuration, from the final database.
power-sources-lp: $(LP_RESULTS)/6_final.def
	mkdir -p $(LP)/power-sources
	ODB=$(LP_RESULTS)/6_final.odb $(call LAYOUT_CMD,scripts/power_sources.tcl,$(LP)/power-sources/final.log) \
	    | grep '^sources\.'

# The routed layout of release 1.2 for the README, drawn from its final DEF.
doc/layout_lp.png: $(LP_RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< IMAGE=$(LP_FLOW)/pictures/layout.png PIXELS=600 LEFS="$(CHECK_LEFS)" \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(LP_FLOW)/pictures/layout.png)
	cp $(LP_FLOW)/pictures/layout.png $@
