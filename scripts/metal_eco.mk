# -----------------------------------------------------------------------------
# metal_eco.mk : release 1.3, the arm's DONE clear and ID by metal-only ECO
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/spare.mk. Release 1.3 is the routed
# base with spare cells rewired to carry the function of the 1.3 patch set.
# No cell is added, removed, moved or resized. The touched nets are routed
# with every other net held, and the router's fill is redone around them.
# Everything it builds lies in build/metal_eco.

# The sources and bench of 1.3 are those of scripts/metal_function.mk.
METAL_NAME     := $(TOP)_metal_eco
METAL_FLOW     := $(METAL)/flow
METAL_RESULTS  := $(METAL)/results
METAL_GDS      := $(METAL_RESULTS)/$(TOP).gds

.PHONY: synth-metal eco-metal-rewire eco-metal-route eco-metal-finish eco-metal

# -----------------------------------------------------------------------------
# Synthesis of the 1.3 RTL
# -----------------------------------------------------------------------------

# The netlist that sign-off proves the ECO layout against. It is not laid out.
METAL_SYNTH_DIR := $(METAL)/synth
METAL_NETLIST   := $(METAL_SYNTH_DIR)/$(TOP).synth.v

synth-metal: $(METAL_NETLIST)

$(METAL_NETLIST): $(call PATCHED_RTL,$(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES)) $(LP_FLOW_SDC) $(LP_SYNTH_FILES) \
                  | $(METAL_DESIGN)
	mkdir -p $(METAL_SYNTH_DIR)
	$(call LP_SYNTH_CMD,$(TOP),$(LP_FLOW_SDC),$(METAL_SYNTH_DIR),$(NUM_CORES),$(METAL_RTL_FILES),) \
	    > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# ECO layout
# -----------------------------------------------------------------------------

METAL_FLOW_VARS = DESIGN_CONFIG=$(SPARE_CONFIG) BUILD_DIR=$(SPARE) NUM_CORES=$(NUM_CORES) \
                  WORK_HOME=$(METAL_FLOW) RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_FLOW)/logs \
                  REPORTS_DIR=$(METAL_FLOW)/reports OBJECTS_DIR=$(METAL_FLOW)/objects

eco-metal: $(METAL_GDS)
eco-metal-rewire: $(METAL_RESULTS)/eco_rewire.def
eco-metal-route: $(METAL_RESULTS)/5_route.def
eco-metal-finish: $(METAL_RESULTS)/6_final.def

# Spares rewired on the routed database of the base. A spare is passed over
# where the router could not reach its tie input past the held wiring.
SPARES_PASSED_OVER := spare_37_ao21

$(METAL_RESULTS)/eco_rewire.def: $(SPARE_GDS) $(METAL_NETLIST) flow/metal_eco/rewire.tcl flow/route_layers.tcl
	rm -rf $(METAL_RESULTS) $(METAL_FLOW)
	mkdir -p $(METAL_RESULTS) $(METAL_FLOW)/logs $(METAL_FLOW)/reports $(METAL_FLOW)/objects
	START_ODB=$(SPARE_RESULTS)/5_route.odb START_SDC=$(SPARE_RESULTS)/5_route.sdc FLOW_DIR=$(CURDIR)/flow \
	SPARES_PASSED_OVER="$(SPARES_PASSED_OVER)" ECO_REPORT=$(METAL_FLOW)/reports/rewire.txt SPLIT_NETS=$(METAL_RESULTS)/touched_nets.txt \
	USED_SPARES=$(METAL_RESULTS)/used_spares.txt OUT_ODB=$(METAL_RESULTS)/eco_rewire.odb OUT_DEF=$@ \
	    $(FLOW_MAKE) $(METAL_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco/rewire.tcl RUN_LOG_NAME_STEM=eco_1_rewire
	test -e $@
	cat $(METAL_FLOW)/reports/rewire.txt

# The touched nets routed in a scratch session, their wiring spliced into the
# rewired DEF, and the routed database made from it
$(METAL_RESULTS)/5_route.def: $(METAL_RESULTS)/eco_rewire.def flow/grade_110_eco/route_split.tcl scripts/splice_wiring.py \
                               flow/grade_110_eco/routed_database.tcl
	rm -f $(METAL_RESULTS)/eco_routed.def $@ $(METAL_RESULTS)/5_route.odb
	LEFS="$(CHECK_LEFS)" DEF=$< SPLIT_NETS=$(METAL_RESULTS)/touched_nets.txt OUT_DEF=$(METAL_RESULTS)/eco_routed.def \
	GUIDE_FILE=$(METAL_FLOW)/objects/touched_nets.guide DRC_REPORT=$(METAL_FLOW)/reports/eco_route_drc.rpt \
	ROUTE_REPORT=$(METAL_FLOW)/reports/route_touched.txt FLOW_DIR=$(CURDIR)/flow \
	MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,flow/grade_110_eco/route_split.tcl,$(METAL_FLOW)/logs/eco_2_route.log) > /dev/null
	@test ! -s $(METAL_FLOW)/reports/eco_route_drc.rpt \
	    || { grep -A1 '^violation' $(METAL_FLOW)/reports/eco_route_drc.rpt | head -n 20; \
	         echo "eco-metal: FAIL, the router left violations on the touched nets"; exit 1; }
	python3 scripts/splice_wiring.py $< $(METAL_RESULTS)/eco_routed.def $(METAL_RESULTS)/touched_nets.txt \
	    $(SPARE_RESULTS)/5_route.def $@.tmp > $(METAL_FLOW)/reports/splice.txt \
	    || { cat $(METAL_FLOW)/reports/splice.txt; exit 1; }
	cat $(METAL_FLOW)/reports/splice.txt
	mv $@.tmp $@
	START_ODB=$(METAL_RESULTS)/eco_rewire.odb DEF=$@ SPLIT_NETS=$(METAL_RESULTS)/touched_nets.txt \
	ODB=$(METAL_RESULTS)/5_route.odb OUT_DEF=$(METAL_RESULTS)/5_route_written.def \
	    $(call LAYOUT_CMD,flow/grade_110_eco/routed_database.tcl,$(METAL_FLOW)/logs/eco_3_database.log) > /dev/null
	python3 scripts/splice_wiring.py --same $@ $(METAL_RESULTS)/5_route_written.def
	cp $(SPARE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(SPARE_RESULTS)/scan_chains.tsv $(METAL_RESULTS)/scan_chains.tsv

# The base's router fill, redone in windows around the touched nets' wiring,
# then the final database and the GDS with its fill
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_route.def flow/finishing.mk flow/grade_110_eco/refill.tcl
	rm -f $(METAL_RESULTS)/6_* $(METAL_FLOW)/logs/6_*
	ROUTED_ODB=$(METAL_RESULTS)/5_route.odb ROUTED_DEF=$< START_DEF=$(SPARE_RESULTS)/5_route.def \
	START_FINAL_DEF=$(SPARE_RESULTS)/6_final.def SPLIT_NETS=$(METAL_RESULTS)/touched_nets.txt \
	FILL_CONFIG=$(PLATFORM_DIR)/fill.json REFILL_MARGIN_UM=$(REFILL_MARGIN_UM) FILL_ODB=$(METAL_RESULTS)/6_1_fill.odb \
	    $(call LAYOUT_CMD,flow/grade_110_eco/refill.tcl,$(METAL_FLOW)/logs/6_1_fill.log) > /dev/null
	grep '^refill: ' $(METAL_FLOW)/logs/6_1_fill.log
	$(FLOW_MAKE) $(METAL_FLOW_VARS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	python3 scripts/splice_wiring.py --held $(SPARE_RESULTS)/6_final.def $@ $(METAL_RESULTS)/touched_nets.txt

$(METAL_GDS): $(METAL_RESULTS)/6_final.def flow/gds_fill.py
	rm -f $@ $(METAL_RESULTS)/6_1_merged.gds $(METAL_RESULTS)/6_final.gds
	$(FLOW_MAKE) $(METAL_FLOW_VARS) do-gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(METAL_RESULTS)/6_final.gds,$@,$(METAL_FLOW)/logs/6_2_gds_fill.log)

# The routed layout of 1.3 for the README, drawn from its final DEF, with a
# mark on each spare group
doc/layout_metal.png: $(METAL_RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< IMAGE=$(METAL)/pictures/layout.png PIXELS=600 LEFS="$(CHECK_LEFS)" SPARE_MARKS=1 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(METAL)/pictures/layout.png)
	cp $(METAL)/pictures/layout.png $@
