# -----------------------------------------------------------------------------
# spare.mk : release 1.3 base, the 1.2 netlist laid out with spare cells
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/lp_signoff.mk. The base is the
# synthesized netlist of release 1.2, unchanged, laid out with the settings
# of flow/spare, which are those of 1.2 with spare groups placed after global
# placement. Everything it builds lies in build/spare.

SPARE          := $(BUILD)/spare
SPARE_NAME     := $(TOP)_spare
SPARE_CONFIG   := $(CURDIR)/flow/spare/config.mk
SPARE_FLOW     := $(SPARE)/flow
SPARE_RESULTS  := $(SPARE_FLOW)/results
SPARE_RECORD   := $(SPARE_FLOW)/reports/spare_groups.tsv
SPARE_FLOW_VARS = DESIGN_CONFIG=$(SPARE_CONFIG) BUILD_DIR=$(SPARE) NUM_CORES=$(NUM_CORES) \
                  WORK_HOME=$(SPARE_FLOW) RESULTS_DIR=$(SPARE_RESULTS) LOG_DIR=$(SPARE_FLOW)/logs \
                  REPORTS_DIR=$(SPARE_FLOW)/reports OBJECTS_DIR=$(SPARE_FLOW)/objects \
                  SYNTH_NETLIST_FILES=$(LP_NETLIST) SPARE_RECORD=$(SPARE_RECORD)
SPARE_KEEP      = -o $(SPARE_RESULTS)/1_2_yosys.v -o $(SPARE_RESULTS)/1_2_yosys.sdc
SPARE_SETTINGS  = $(SPARE_CONFIG) flow/spare/group.tsv $(LP_SETTINGS)
SPARE_GDS      := $(SPARE_RESULTS)/$(TOP).gds

# a DEF beside each database of a stage: STAGE
SPARE_DEFS = for odb in $(SPARE_RESULTS)/$(1)*.odb; do \
                 ODB=$$odb DEF=$${odb%.odb}.def \
                 $(call LAYOUT_CMD,scripts/write_def.tcl,$(SPARE_FLOW)/logs/$$(basename $${odb%.odb})_def.log) > /dev/null; \
             done

.PHONY: floorplan-spare place-spare cts-spare grt-spare route-spare finish-spare gds-spare layout-spare \
        stage-report-spare pictures-spare power-sources-spare

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

floorplan-spare: $(SPARE_RESULTS)/2_floorplan.def

$(SPARE_RESULTS)/2_floorplan.def: $(LP_NETLIST) $(LP_FLOORPLAN_HOOKS) $(SPARE_SETTINGS) $(LP_FUNC_SDC) $(LP_FLOW_SDC)
	rm -rf $(SPARE_FLOW)
	mkdir -p $(SPARE_FLOW)/reports
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) synth
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) floorplan
	$(call SPARE_DEFS,2_)

place-spare: $(SPARE_RESULTS)/3_place.def

$(SPARE_RESULTS)/3_place.def: $(SPARE_RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/host_group.tcl \
                              flow/spare/place_spares.tcl
	rm -f $(SPARE_RESULTS)/3_*
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) place
	$(call SPARE_DEFS,3_)

cts-spare: $(SPARE_RESULTS)/4_cts.def

$(SPARE_RESULTS)/4_cts.def: $(SPARE_RESULTS)/3_place.def flow/clock_tree.mk flow/cts_repair.tcl flow/shift_hold.tcl \
                            flow/sram_hold.tcl constraints/badlands_shift.sdc $(wildcard flow/lp/cts*.tcl) \
                            flow/lp/shift_hold.tcl
	rm -f $(SPARE_RESULTS)/4_*
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) $(SPARE_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/lp/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(SPARE_RESULTS)/4_2_shift_hold.odb $(SPARE_RESULTS)/4_cts.odb
	$(call SPARE_DEFS,4_)

grt-spare: $(SPARE_RESULTS)/5_1_grt.def

$(SPARE_RESULTS)/5_1_grt.def: $(SPARE_RESULTS)/4_cts.def flow/routing.mk flow/global_route.tcl
	rm -f $(SPARE_RESULTS)/5_* $(SPARE_RESULTS)/route.guide
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) $(SPARE_RESULTS)/5_1_grt.odb
	$(call SPARE_DEFS,5_1_grt)

route-spare: $(SPARE_RESULTS)/5_route.def

$(SPARE_RESULTS)/5_route.def: $(SPARE_RESULTS)/5_1_grt.def
	rm -f $(SPARE_RESULTS)/5_2_* $(SPARE_RESULTS)/5_3_* $(SPARE_RESULTS)/5_route.*
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) $(SPARE_RESULTS)/5_route.odb $(SPARE_RESULTS)/5_route.sdc
	$(call SPARE_DEFS,5_2_route)
	$(call SPARE_DEFS,5_route)

finish-spare: $(SPARE_RESULTS)/6_final.def

$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/5_route.def flow/finishing.mk
	rm -f $(SPARE_RESULTS)/6_* $(SPARE_FLOW)/logs/6_*
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) $(SPARE_FLOW)/logs/6_report.log

gds-spare: $(SPARE_GDS)
layout-spare: $(SPARE_GDS)

$(SPARE_GDS): $(SPARE_RESULTS)/6_final.def flow/finishing.mk flow/gds_fill.py
	rm -f $@ $(SPARE_RESULTS)/6_1_merged.gds $(SPARE_RESULTS)/6_final.gds $(SPARE_FLOW)/objects/sealring.gds
	$(call SEAL_RING_CMD,$(SPARE_FLOW)/objects/sealring.gds,$(SPARE_RESULTS)/6_final.def)
	$(FLOW_MAKE) $(SPARE_FLOW_VARS) $(SPARE_KEEP) $(SPARE_RESULTS)/6_final.gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(SPARE_RESULTS)/6_final.gds,$@,$(SPARE_FLOW)/logs/6_2_gds_fill.log)

# -----------------------------------------------------------------------------
# Reports and pictures
# -----------------------------------------------------------------------------

SPARE_REPORT_STAGE ?= 5_1_grt

stage-report-spare: $(SPARE_RESULTS)/$(SPARE_REPORT_STAGE).def scripts/report_stage.tcl
	ODB=$(SPARE_RESULTS)/$(SPARE_REPORT_STAGE).odb SDC=$(LP_FLOW_SDC) OUT=$(SPARE_FLOW)/reports/$(SPARE_REPORT_STAGE) \
	    FLOW_DIR=$(CURDIR)/flow SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_stage.tcl,$(SPARE_FLOW)/logs/$(SPARE_REPORT_STAGE)_report.log) > /dev/null
	cat $(SPARE_FLOW)/reports/$(SPARE_REPORT_STAGE)/summary.txt

SPARE_PICTURE_STAGE ?= 3_place

pictures-spare: $(SPARE_RESULTS)/$(SPARE_PICTURE_STAGE).def scripts/pictures.tcl
	DEF=$< IMAGE=$(SPARE_FLOW)/pictures/$(SPARE_PICTURE_STAGE).png \
	    CONGESTION_IMAGE=$(SPARE_FLOW)/pictures/$(SPARE_PICTURE_STAGE)_congestion.png \
	    PIXELS=$(PICTURE_PIXELS) LEFS="$(CHECK_LEFS)" ROUTING_LAYERS=Metal1-Metal5 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(SPARE_FLOW)/pictures/$(SPARE_PICTURE_STAGE).png)
	$(call SMALL_PICTURE,$(SPARE_FLOW)/pictures/$(SPARE_PICTURE_STAGE)_congestion.png)

# The [power] sources of the sign-off configuration, from the final database.
power-sources-spare: $(SPARE_RESULTS)/6_final.def
	mkdir -p $(SPARE)/power-sources
	ODB=$(SPARE_RESULTS)/6_final.odb $(call LAYOUT_CMD,scripts/power_sources.tcl,$(SPARE)/power-sources/final.log) \
	    | grep '^sources\.'
